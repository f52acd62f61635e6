# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# die grid
# the M7 straps cross the partitions too and are the supply pins, where the chip's grid lands
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays stand 34 nm apart, and the deck wants 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions
# vias only, from the die grid's M7 straps onto the partitions' M6 supply pins. the halo cuts the
# die grid's straps around each partition; above and below a partition it is half a row less
# than the rows' halo of 1.08 um, so that the rail at the rows' edge lies inside the grid and
# gets its vias. with the same 1.08 um, the spine's bottom and top VSS rails had no via to the M5
# straps, and the clock leaves along the bottom row drew their current through the rail from the
# channels (sign-off's ir check on euphonium-route-13: 1.89% on VSS, against 1.5%)
define_pdn_grid -name partition -voltage_domains CORE -macro -cells caller \
  -halo {1.08 0.945 1.08 0.945}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
