# ==========================================================================
# pdn.tcl
# Power grid from the followpins to the M9 straps
# ==========================================================================

# Strap sizes against 2% static drop (14 mV a rail at 0.7 V). The macros
# draw 8 x 3 + 8 x 2 + 4 x 1.5 = 46 mW and the logic about 50 mW, 137 mA
# over about 0.069 mm2, so J = 2.0 A/mm2. A strap of width w and same-net
# pitch p, fed every L, drops J p (Rs / w) L^2 / 8, with Rs about
# 0.4 ohm/sq from M4 up and about 1 ohm/sq on M1 and M2.
#
#   layer  width   pitch   fed every  drop
#   M1+M2  0.018   0.54    5.4        0.11 mV
#   M5     0.12    5.4     5.4        0.15 mV
#   M6     0.288   5.4     10.8       0.20 mV
#   M7     0.544   10.8    10.8       0.23 mV
#   M8     1.6     10.8    10.8       0.08 mV
#   M9     1.6     10.8    source     5.9 mV
#
# The supply enters through the M9 straps, which are the block's supply
# pins. The top level lands its bump array on them, about 50 um apart for
# each rail, so that each landing feeds 5 mA into an M8/M9 mesh of about
# 2.7 ohm/sq, which spreads with about 5 mA x 2.7 / 2 pi x ln(50 / 3.2),
# or 5.9 mV. About 7 mV of the 14 mV is left for vias and for the local
# current of the macros.

# Global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard cell grid
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12}  -spacing {0.072} -pitch {5.4}  -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4}  -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.544} -pitch {10.8} -offset {2.7}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6}   -spacing {1.6}   -pitch {10.8} -offset {2.7}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6}   -spacing {1.6}   -pitch {10.8} -offset {2.7}

# The default via arrays break the V6 and V8 spacing rules
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# SRAM grid: the supply pins are M4 rails across the whole macro
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro \
    -cells {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64} \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
