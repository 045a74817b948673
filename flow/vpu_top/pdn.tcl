# Slot top power grid: M1 and M2 rails and M5 straps in the spine and the
# port column, an M8 and M9 mesh over the whole die, and stacked vias from
# M8 down to the spine's M5 straps and to each tile's M5 supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# One M8 pair runs along the middle of the spine; the rest follow at the
# same pitch over the tile rows. At pitches of 10.8 um on M8 and 21.6 um on
# M9 the drop reached 1.97% of VDD against the top's 2% (runs/top_route_sixth.rst),
# about 30% of it in M8, 30% in M9 and 15% in the stacks down to M5. Half
# those pitches double M8, M9 and the stacks, and the M9 straps under the
# SoC's bumps stay where they were (a bump every fourth strap of a rail).
set block [ord::get_db_block]
set core_south [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_north [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set spine_middle [expr {($core_south + $core_north) / 2 - $core_south}]
set m8_pitch 5.4
set m8_offset [expr {fmod($spine_middle - 2.1, $m8_pitch)}]

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0

# V6 arrays at the stock cut pitch break the deck's cut spacing, and so do
# V8 arrays, hence the wider pitches. A full array from M5 to M8 would span
# the M8 strap's width on M6 and M7 and cut every M6 track beneath it at each
# M5 strap, where the load and store buses run, so those stacks keep to two
# rows of cuts.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lane tiles, supply pins on M5 in either orientation
# The halo above and below the tiles sets where the spine's M5 straps end.
# With 0.54 um, its VSS straps stopped short of the VSS rails of its first
# and last rows (y = 84.217 to 103.703 um), which then reached VSS along
# their own length only (2.6 V of drop at sign-off). With none, the VDD
# straps ran to 0.096 um from the tiles' edges, where the tiles' pins are
# reached on M5, and the detailed router stalled at about 300 markers, 251
# of them M5 spacing at the strap ends (runs/top_route_third.rst). With
# 0.4 um the VSS straps reach both edge rails (83.677 to 104.243 um, 800
# vias on them) and the nearest strap end stands 0.472 um from a tile.
define_pdn_grid -name tiles -macro -cells vpu_tile -voltage_domains CORE -halo {1.08 0.4 1.08 0.4}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 2
