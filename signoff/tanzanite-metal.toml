include = "signoff/tanzanite.limits.toml"
design = "design.json"
patience = 3

# The scratch change of the metal-only stage, on the routed release layout.
# It alters the function by design, so only the frozen, slack, routing and
# antenna checks are run on it:
#   signoff run signoff/tanzanite-metal.toml --only frozen,slack,routing,antenna --out build/signoff-metal
[files]
synth = "build/flow/results/ihp-sg13g2/tanzanite/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/tanzanite/metal/6_final.def"
gds = "build/flow/results/ihp-sg13g2/tanzanite/metal/6_final.gds"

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

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched by location after global placement"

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

# every cell of the release keeps its place and the masks below Metal1 stay
# as they are; only spare pins change their nets
[frozen]
start = "build/flow/results/ihp-sg13g2/tanzanite/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.5 goes to the chip with its spare field, and a later fix reconnects spare cells in metal and vias alone on the base layers of that release"

# a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
