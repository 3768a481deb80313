# Top power grid

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# Rails and M5 straps for the top's own cells in the strips and channels
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [strap_offset $level]

# Give the west strip a second M5 pair near the die edge. The strip is 7.8 um
# wide, and with one pair its rails held the clock root 3.2 um from a strap, at
# 2.81% of drop on VDD.
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -number_of_straps 1 -offset 1.0

# Sparse M6 and M7, which carry the buses over the partitions, then the M8 and M9 mesh.
# M6 has half M7's pitch: at 21.6 um the strips' and channels' M5 straps ran up
# to 21.6 um between M6 feeds, and 10,941 of the top's cells dropped over 1.5%.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 2.0 -extend_to_boundary
# Put M8 on a quarter of the bump pitch, so that no point of M7 lies more than
# 6.25 um from an M8 strap of its net. At 50 um, 11.6 um of M7 cost 44 mV.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 5.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Stack M6 onto the partitions' M5 straps
define_pdn_grid -name partitions -macro -cells $partitions -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}
