# ==========================================================================
# pdn.tcl
# Power grid from the followpins to the M9 straps
# ==========================================================================

# Strap sizes against 2% static drop (14 mV a rail at 0.7 V), with the
# supply landed on the M9 straps about every 50 um for each rail. Logic and
# SRAM views draw about 101 mW at the workload, 4.4 mA a landing. The
# sizes are set by the two worst kinds of pin that sign-off found on the
# run 11 placement: a clock buffer of 73 uA at the end of a channel row
# (VSS), and a BASE macro (VDD), whose 4.5 mA enters through twelve V5
# vias. The drops by layer (mV) are rebuilt from sign-off's segment
# currents on this grid (run 14).
#
#   layer            width / pitch   resistance     buffer   BASE0
#   M1, M2, V1-V4    0.018 / 0.54    28 ohm/um      6.0      -
#   M4 rails, V4     0.096 / 0.768   5.1 ohm/um     -        1.6
#   M5               0.12  / 2.7     3.9 ohm/um     0.3      0.3
#   V5               2 cuts          5.9 ohm        0.0      3.0
#   M6               0.288 / 5.4     1.3 ohm/um     0.1      1.8
#   V6, M7           0.544 / 10.8    0.74 ohm/um    1.5      2.6
#   V7, M8, V8, M9   1.6   / 5.4     1.35 ohm/sq    0.4      1.5
#   total                                           8.3      10.8
#
# Sign-off gives 8.3 mV at the buffer and 9.3 mV at the macro. The
# followpins dominate: M1 and M2 in parallel have 28 ohm/um and the M2-M5
# stack 20 ohm, so a 73 uA load 2.7 um from its stack loses 5.5 + 1.5 mV.
# M5 at 2.7 um pitch keeps every cell that close, also in the 6 um rows
# of the macro channels, where at 5.4 um the buffer lost 11 mV.
#
# The earlier estimate of 7 mV spread 2.0 A/mm2 evenly over straps fed
# every 5.4 um and left out the vias, against 28.7 mV in run 11. Most of
# that figure came from the first VDD rail above and below the east
# channel, whose stacks pdngen dropped over 75.6 um (PDN-0195), and the
# rest from loads at row ends and from the 2-cut V5 vias over the SRAMs.

# Global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard cell grid
#
# M8 and M9 straps of 1 um and wider need 1.0 um to their neighbours,
# which the 5.4 um pitch leaves on both sides with 1.1 um between a pair.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12}  -spacing {0.072} -pitch {2.7}  -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4}  -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.544} -pitch {10.8} -offset {2.7}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6}   -spacing {1.1}   -pitch {5.4}  -offset {2.7}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6}   -spacing {1.1}   -pitch {5.4}  -offset {2.7}

# The default via arrays break the V6 and V8 spacing rules
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# SRAM grid: the supply pins are M4 rails across the whole macro
#
# The core M5 straps stop at the halo. With 2 um above and below a macro
# they ended at the first followpin, and pdngen dropped its stacks, so the
# halo is 1 um there. Straps from 0.9 um land on the M4 rails in both
# orientations, where from 0.3 um the last one of a 16.72 um macro missed
# the rail ends (PDN-0110).
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro \
    -cells {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_128x64} \
    -orient {R0 MY} -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.900}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
