# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 and M5 straps feed the spine's cells. M6 straps run across the whole
# die and land on the lanes' M5 supply pins, M7 ties them together, and the M8 and M9
# mesh, whose M9 straps are the top's feed points, drops onto them. The M8 and M9
# straps are both the top's supply pins, so that its abstract offers the chip's grid
# either layer.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
# Straps of 1.6 um on M8 and M9 need 1.0 um beside a parallel run over 1.8 um.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias between the straps from M6 up are spread past pdngen's default arrays, which break
# the kit's cut spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# LANES
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {fme_lane}
add_pdn_connect -grid lanes -layers {M5 M6}

# WINDOW MACROS
# The SRAMs' supply pins are horizontal M4 bars, which the spine's M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64} \
    -orient {R0 R180 MX MY} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
