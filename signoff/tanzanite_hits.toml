include = "signoff/tanzanite.limits.toml"
design = "build/hits/signoff.json"
patience = 3

# release 1.1: the release synthesis with the patch's cells and connections,
# the ECO's netlist before placement and repair (make hits-reference), and the
# release layout with the change added by the ECO stage
[files]
synth = "build/hits/eco/reference.v"
def = "build/flow/results/ihp-sg13g2/tanzanite/hits/6_final.def"
gds = "build/flow/results/ihp-sg13g2/tanzanite/hits/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# functional mode, scan_en held low
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift at 50 MHz
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched after placement, the new registers' by the ECO stage
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched by location after global placement; the ECO stage joins each new register to the chain of its nearest scan flop"

# the kit's view gives the read data a load limit in farads where its unit is the picofarad
[[timing.macro_pin]]
name = ["u_*.u_macro/A_DOUT*"]
reason = "the memory view's max_capacitance of 6.4e-14 is written in farads while the view's unit is the picofarad, so no load meets it; the SDC holds these pins to 0.064 pF, the largest load of the view's own tables"

# reset: asserted asynchronously, released through the two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift the internal reset bypasses the synchronizer so that shifting never resets a flip-flop; rst_n is held high while shifting"

# the kit's extra rules run on one core and take hours at this size; a release
# leaves them out above 10,000 cells, and every run prints that they are off
[decks]
extra_rules = false

# the change is added to the routed release layout, whose ports, pins, outline
# and cell places stay as they were
[frozen]
start = "build/flow/results/ihp-sg13g2/tanzanite/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.0 is handed off; release 1.1 adds the hit count on its routed database"

# size of the change: the patch's 82 registers and 424 gates, 13 clock leaf
# drivers and delay cells, and the repair's buffers, 958 cells in run r32; the
# bar leaves about 15% for the repair's spread between runs; no release cell
# moves
[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_moved"
max = 0
