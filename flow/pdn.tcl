# supply nets; the memories' periphery and array supplies both join VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core: Metal1 rails under TopMetal1 straps, which are the block's supply pins;
# TopMetal2 belongs to the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 35.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the memories' Metal4 supply bars run north-south in every strip, so Metal5
# straps cross them; all strips lie flat, in R0 or MX
set sram $::env(SRAM)
define_pdn_grid -name sram -macro -cells $sram -orient {R0 MX} -halo $::env(MACRO_HALO)
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
