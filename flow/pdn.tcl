connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails tied straight up to TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.4 -pitch 75.6 -spacing 20.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross every
# macro and tie them to TopMetal1. The strap pitch is below the 38 um height of
# the shortest pin segment, so every segment is crossed.
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 30.0 -spacing 10.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
