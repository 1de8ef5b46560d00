#include "Vactivity.h"
#include "verilated.h"
#include "verilated_syms.h"

#include <cstdint>
#include <cstdio>
#include <cstring>
#include <map>
#include <memory>
#include <regex>
#include <sstream>
#include <string>
#include <vector>

namespace {

const std::string design_prefix = "TOP.tanzanite_tb.dut";

struct Signal {
    std::string name;
    int group;
    const uint8_t* data;
    std::vector<uint8_t> previous;
    uint32_t element_bytes;
    uint32_t element_bits;
    uint32_t elements;
    int bit_low;
    std::vector<int> element_index;
    std::vector<uint32_t> element_size;
    uint64_t load_cycles = 0;
    std::vector<uint64_t> changes;
};

struct Group {
    std::string name;
    uint64_t bits = 0;
    uint64_t signals = 0;
    uint64_t load_cycles = 0;
    uint64_t toggles = 0;
    uint64_t last_cycle = UINT64_MAX;
};

std::string plusarg(VerilatedContext* context, const char* name) {
    std::string match = context->commandArgsPlusMatch(name);
    std::string key = std::string("+") + name;
    return match.size() > key.size() ? match.substr(key.size()) : "";
}

std::string rtl_name(const std::string& scope) {
    std::string name = std::regex_replace(scope, std::regex("__BRA__"), "[");
    name = std::regex_replace(name, std::regex("__KET__"), "]");
    return name;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vactivity>(context.get());

    std::string folder = plusarg(context.get(), "activity_folder=");
    if (folder.empty()) {
        std::fprintf(stderr, "activity_count: no +activity_folder= given\n");
        return 2;
    }
    std::vector<std::string> watched;
    std::stringstream watch_list(plusarg(context.get(), "watch="));
    for (std::string item; std::getline(watch_list, item, ',');)
        if (!item.empty()) watched.push_back(item);

    // evaluate once so that every scope exists
    top->eval();

    const VerilatedScopeNameMap* scopes = context->scopeNameMap();
    const uint8_t* clock = nullptr;
    std::vector<Signal> signals;
    std::vector<Group> groups;
    std::map<std::string, int> group_index;
    std::map<std::string, int> signal_index;
    std::regex index_pattern("\\[[0-9]+\\]");

    for (const auto& scope_entry : *scopes) {
        const VerilatedScope* scope = scope_entry.second;
        std::string scope_name = scope->name();
        if (scope_name == "TOP.tanzanite_tb" && scope->varsp()) {
            auto found = scope->varsp()->find("clk");
            if (found != scope->varsp()->end()) clock = static_cast<const uint8_t*>(found->second.datap());
        }
        if (scope_name.compare(0, design_prefix.size(), design_prefix) != 0 || !scope->varsp()) continue;
        std::string path = rtl_name(scope_name.substr(design_prefix.size()));
        if (!path.empty() && path[0] == '.') path = path.substr(1);

        for (const auto& var_entry : *scope->varsp()) {
            const VerilatedVar& var = var_entry.second;
            if (var.isParam()) continue;
            VerilatedVarType type = var.vltype();
            if (type != VLVT_UINT8 && type != VLVT_UINT16 && type != VLVT_UINT32 && type != VLVT_UINT64 &&
                type != VLVT_WDATA)
                continue;
            Signal signal;
            signal.name = path.empty() ? var.name() : path + "." + var.name();
            signal.data = static_cast<const uint8_t*>(var.datap());
            signal.element_bytes = var.entSize();
            signal.element_bits = var.entBits();
            signal.elements = 1;
            for (const auto& range : var.unpackedRanges()) {
                signal.elements *= range.elements();
                signal.element_index.push_back(range.low());
                signal.element_size.push_back(range.elements());
            }
            signal.bit_low = var.pdims() == 1 ? var.packedRanges()[0].low() : 0;
            signal.previous.assign(signal.data, signal.data + signal.element_bytes * signal.elements);

            std::string group_name = std::regex_replace(signal.name, index_pattern, "[*]");
            auto known = group_index.find(group_name);
            if (known == group_index.end()) {
                known = group_index.emplace(group_name, groups.size()).first;
                groups.push_back(Group{group_name});
            }
            signal.group = known->second;
            groups[signal.group].bits += uint64_t(signal.element_bits) * signal.elements;
            groups[signal.group].signals += 1;
            signal_index[signal.name] = signals.size();
            signals.push_back(std::move(signal));
        }
    }
    if (!clock) {
        std::fprintf(stderr, "activity_count: the bench clock tanzanite_tb.clk is not visible\n");
        return 2;
    }
    if (signals.empty()) {
        std::fprintf(stderr, "activity_count: no signal under %s\n", design_prefix.c_str());
        return 2;
    }
    std::vector<int> watched_signals;
    for (const auto& name : watched) {
        auto found = signal_index.find(name);
        if (found == signal_index.end()) {
            std::fprintf(stderr, "activity_count: watched signal %s not found\n", name.c_str());
            return 2;
        }
        watched_signals.push_back(found->second);
    }
    std::vector<uint64_t> zero_cycles(watched_signals.size(), 0);

    // per bit: toggles, and cycles at one counted from the cycle of the last change
    std::vector<size_t> bit_base(signals.size());
    size_t total_bits = 0;
    for (size_t i = 0; i < signals.size(); ++i) {
        bit_base[i] = total_bits;
        total_bits += size_t(signals[i].element_bytes) * 8 * signals[i].elements;
    }
    std::vector<uint64_t> toggles(total_bits, 0);
    std::vector<uint64_t> ones(total_bits, 0);
    std::vector<uint64_t> since(total_bits, 0);

    uint64_t cycles = 0;
    uint8_t last_clock = *clock;
    while (!context->gotFinish()) {
        top->eval();
        uint8_t now = *clock;
        if (now && !last_clock) {
            ++cycles;
            for (size_t i = 0; i < signals.size(); ++i) {
                Signal& signal = signals[i];
                size_t bytes = signal.previous.size();
                if (std::memcmp(signal.previous.data(), signal.data, bytes) != 0) {
                    signal.load_cycles++;
                    size_t word = (cycles - 1) / 64;
                    if (signal.changes.size() <= word) signal.changes.resize(word + 1024, 0);
                    signal.changes[word] |= uint64_t(1) << ((cycles - 1) % 64);
                    Group& group = groups[signal.group];
                    if (group.last_cycle != cycles) {
                        group.last_cycle = cycles;
                        group.load_cycles++;
                    }
                    for (size_t byte = 0; byte < bytes; ++byte) {
                        uint8_t difference = signal.previous[byte] ^ signal.data[byte];
                        if (!difference) continue;
                        for (int bit = 0; bit < 8; ++bit) {
                            if (!(difference >> bit & 1)) continue;
                            size_t index = bit_base[i] + byte * 8 + bit;
                            toggles[index]++;
                            group.toggles++;
                            // a bit that falls was one since its last change
                            if (signal.previous[byte] >> bit & 1) ones[index] += cycles - since[index];
                            since[index] = cycles;
                        }
                        signal.previous[byte] = signal.data[byte];
                    }
                }
            }
            for (size_t w = 0; w < watched_signals.size(); ++w) {
                const Signal& signal = signals[watched_signals[w]];
                bool zero = true;
                for (size_t byte = 0; byte < signal.previous.size(); ++byte) zero = zero && !signal.data[byte];
                if (zero) zero_cycles[w]++;
            }
        }
        last_clock = now;
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (!context->gotFinish()) {
        std::fprintf(stderr, "activity_count: the bench stopped without $finish\n");
        return 2;
    }
    top->final();

    std::string bits_path = folder + "/activity_bits.tsv";
    std::string groups_path = folder + "/activity_groups.tsv";
    std::string signals_path = folder + "/activity_signals.tsv";
    FILE* bits_file = std::fopen(bits_path.c_str(), "w");
    FILE* groups_file = std::fopen(groups_path.c_str(), "w");
    FILE* signals_file = std::fopen(signals_path.c_str(), "w");
    if (!bits_file || !groups_file || !signals_file) {
        std::fprintf(stderr, "activity_count: cannot write in %s\n", folder.c_str());
        return 2;
    }

    std::fprintf(bits_file, "# cycles %llu\nsignal\tbit\ttoggles\tones\n", (unsigned long long)cycles);
    std::fprintf(signals_file, "# cycles %llu\nsignal\tgroup\tbits\tload_cycles\n", (unsigned long long)cycles);
    for (size_t i = 0; i < signals.size(); ++i) {
        const Signal& signal = signals[i];
        std::fprintf(signals_file, "%s\t%s\t%llu\t%llu\n", signal.name.c_str(), groups[signal.group].name.c_str(),
                     (unsigned long long)(uint64_t(signal.element_bits) * signal.elements),
                     (unsigned long long)signal.load_cycles);
        for (uint32_t element = 0; element < signal.elements; ++element) {
            // unpacked indices, last dimension fastest
            std::string element_name = signal.name;
            std::vector<int> indices(signal.element_index.size());
            uint32_t rest = element;
            for (int dim = int(indices.size()) - 1; dim >= 0; --dim) {
                indices[dim] = signal.element_index[dim] + int(rest % signal.element_size[dim]);
                rest /= signal.element_size[dim];
            }
            for (int value : indices) element_name += "[" + std::to_string(value) + "]";
            for (uint32_t bit = 0; bit < signal.element_bits; ++bit) {
                size_t index = bit_base[i] + size_t(element) * signal.element_bytes * 8 + bit;
                uint64_t high = ones[index];
                if (signal.previous[element * signal.element_bytes + bit / 8] >> (bit % 8) & 1)
                    high += cycles - since[index];
                std::fprintf(bits_file, "%s\t%d\t%llu\t%llu\n", element_name.c_str(), signal.bit_low + int(bit),
                             (unsigned long long)toggles[index], (unsigned long long)high);
            }
        }
    }
    // one bit per cycle and signal, set where the signal changed, signals in the order of the signal table
    std::string changes_path = folder + "/activity_changes.bin";
    FILE* changes_file = std::fopen(changes_path.c_str(), "wb");
    if (!changes_file) {
        std::fprintf(stderr, "activity_count: cannot write %s\n", changes_path.c_str());
        return 2;
    }
    size_t words = (cycles + 63) / 64;
    for (Signal& signal : signals) {
        signal.changes.resize(words, 0);
        std::fwrite(signal.changes.data(), sizeof(uint64_t), words, changes_file);
    }
    std::fclose(changes_file);

    std::fprintf(groups_file, "# cycles %llu\ngroup\tsignals\tbits\tload_cycles\ttoggles\n", (unsigned long long)cycles);
    for (const Group& group : groups)
        std::fprintf(groups_file, "%s\t%llu\t%llu\t%llu\t%llu\n", group.name.c_str(), (unsigned long long)group.signals,
                     (unsigned long long)group.bits, (unsigned long long)group.load_cycles,
                     (unsigned long long)group.toggles);
    for (size_t w = 0; w < watched_signals.size(); ++w)
        std::printf("ZERO %s %llu of %llu cycles\n", watched[w].c_str(), (unsigned long long)zero_cycles[w],
                    (unsigned long long)cycles);
    std::printf("CYCLES %llu SIGNALS %zu GROUPS %zu\n", (unsigned long long)cycles, signals.size(), groups.size());
    std::fclose(bits_file);
    std::fclose(groups_file);
    std::fclose(signals_file);
    return 0;
}
