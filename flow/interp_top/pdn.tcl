# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the top's own rows and stop at the stripes, which own M1 to M6. M7 straps run over
# everything and land on the stripes' M6 straps; M8 and M9 carry the supply to the pads.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Over the stripes the M7 straps are the stripes' feed: every 5.4 um, so that no stretch of a stripe's M6 strap
# between two via stacks is longer than its own M6 strap pitch.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
# Wires a micron wide or more need a micron between them on M8 and M9 where they run side by side. A pair every
# 5.5 um puts two or three straps of each net under every 16 um bump pad: M8 and M9 are thin, and at 11 um most
# of the drop lay in spreading each bump's current from its one or two straps.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.5 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.5 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants more room between V6 cuts than the default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The same for V8.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# STRIPES
define_pdn_grid -name stripes -voltage_domains CORE -macro -cells interp_stripe -halo {2.0 1.08 2.0 1.08}
add_pdn_connect -grid stripes -layers {M6 M7} -cut_pitch 0.078

# VECTOR MEMORIES
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2.0 1.08 2.0 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
