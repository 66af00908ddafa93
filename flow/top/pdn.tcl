# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# standard cells in the strips and channels, as in the partition
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The partitions draw their current through the M6 pins, which the IR
# analysis feeds at each pin's midpoint. A VDD and a VSS strap of M7 therefore
# stand either side of the partitions' centre line, so that the midpoints sit
# next to a via and not 2 to 3 um of 0.288 um M6 away from one. The pairs
# repeat on the partitions' 5.4 um strap pitch: on half that pitch the top's
# M7 signals over the west end of the partitions overflowed in global route.
set limb_box [[$block findInst u_limb0] getBBox]
set limb_center [ord::dbu_to_microns [expr {([$limb_box xMin] + [$limb_box xMax]) / 2}]]
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 5.4
set m7_offset [expr {fmod($limb_center - $m7_spacing / 2 - $m7_width - $core_x, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# M8 and M9 carry power only: 2.0 um straps, the layers' widest, in VDD/VSS
# pairs with the 1.0 um spacing that wide wires need, a third of each layer
# a net.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Vias above M5 take wider cut pitches than the LEF asks for: V6 cuts need
# 45 nm of spacing in the DRC deck against 34 nm in the LEF, and V8 arrays at
# the default pitch fail the GDS check.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions, whose own grid ends in M6 pins
define_pdn_grid -name limb -macro -cells aut_limb -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid limb -layers {M6 M7} -cut_pitch {0.078 0.078}
