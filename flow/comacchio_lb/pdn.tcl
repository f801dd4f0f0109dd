set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the platform. These are the extraction
# rules' values, so that a drop analysis can run.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
# Followpins and M5 and M6 straps in the strips, M7 over the whole die, and
# an M8 and M9 mesh whose M9 straps take the bumps.
#
# M7 to M9 have 0.4 ohm a square in sign-off. With 1.6 um straps of each net
# every 21.6 um on M8 and M9, the drop was 6.3% (runs/power_ir.rst): the
# current ran tens of microns along single M9 straps, and a quarter of the
# bumps had no strap of their net under the pad. M8 and M9 now carry 2.0 um
# straps (the deck's widest) of each net every 6.25 um, VDD and VSS
# alternating, so that each net fills a third of both layers, and the M9
# pitch divides the 25 um offset between the rails' 50 um bump grids: VDD
# straps centred at die x = 6.25 k, which puts one under the middle of each
# VDD bump at x = 25 + 50 k, and VSS straps 3.125 um on, two of which lie
# under each VSS bump at x = 50 k. The offsets count from the core's edge,
# 2.16 um inside the die.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.09
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.09
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default vias between M6 and M7 and between M8 and M9 break the rule deck's
# cut spacing, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The core's M7 straps cross each slice's M6 supply straps.
define_pdn_grid -name slices -voltage_domains CORE -macro \
  -cells lb_slice -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# MAP SRAMS
# The core's M5 straps run on over the SRAMs and cross their M4 rails.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
