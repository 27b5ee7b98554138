# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE GRID
# M1 and M2 rails follow the rows. Vertical M5 straps run over the whole core, macros
# included, and are the lane's supply pins, which the top's M6 mesh lands on.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# MACRO GRID
# The SRAMs' supply pins are horizontal M4 bars, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
    -orient {R0 R180 MX MY} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
