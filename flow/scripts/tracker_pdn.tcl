# Top supply grid: rails on M1 and M2, straps on M5 and M6 in the band, M7 straps over everything to reach the
# lanes' M6 pins and the SRAM grid, an M8 and M9 mesh lined up with the bumps, and a denser M5 to M7 grid over the
# two register files.
#
# Run T5 (commit aa8e71d) dropped 5.70% on VDD and 4.50% on VSS, worst at the sequence register file, against the
# 2% limit. Along the path of largest current from that register file to its bump, 3.8 of the 5.7 points were in
# M8 and M9: the straps were 25 um apart for each net, so every other strap had no bump, and a bump's point lay up
# to 8 um (VDD) and 19 um (VSS, east column) from the bump on a 1.6 um strap. 0.9 points were in M5 to M7 and
# their vias, and 1.0 in the register file's own M4 pins and the V4 cuts under the one or two M5 straps of each
# net that crossed it.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps, as the plan places them, in um from the die's lower left corner: each rail's bumps 50 um apart, VDD at
# (25 + 50 i, 25 + 50 j) and VSS at (50 + 50 i, 50 + 50 j).
set bump_pitch 50.0
set vss_bump_offset 50.0

# M8 and M9: straps of each net every 50/9 um (5.56 um), VDD and VSS alternating 2.78 um apart. Since 25 um is an
# odd number (9) of half pitches, each net's straps pass through all of its bumps, in both directions, and every
# bump sits on a crossing of its own net's M8 and M9 straps. Width 1.6 um, under the deck's 2.0 um maximum for M8
# and M9 (M8.W.5, M9.W.5), leaves 1.18 um between straps against the 1.0 um needed beside wide metal. Neither
# layer carries signals (routing stops at M7). On run T5's placed database, this mesh alone (T5's M5 to M7 kept)
# took the sequence register file from 5.70% to 2.76% on VDD and from 4.50%
# to 2.41% on VSS.
set mesh_pitch [expr {$bump_pitch / 9.0}]
set mesh_width 1.6
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

# pdngen measures a strap's offset from the core edge to the strap's centre. The first VSS strap goes on the first
# VSS bump line (a multiple of the mesh pitch, counted from the VSS bumps) inside the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc first_line {edge pitch origin margin} {
  set n [expr {ceil(($edge + $margin - $origin) / $pitch)}]
  return [expr {$origin + $n * $pitch - $edge}]
}
set mesh_offset_x [first_line [expr {[$core xMin] / double($dbu)}] $mesh_pitch $vss_bump_offset $mesh_width]
set mesh_offset_y [first_line [expr {[$core yMin] / double($dbu)}] $mesh_pitch $vss_bump_offset $mesh_width]

# Standard cell grid and mesh, the M9 straps being the supply pins under the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 to M7 as in run T5: they carry signals, and with the mesh above they are no longer where the drop arises.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset_y -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset_x -starts_with GROUND
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing, so the cut pitch is set by hand.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 straps are the supply pins, met by the M7 straps above
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lane -halo {2 2 2 2}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Register files: each draws about 11 mA (2 mW counted for the drop analysis on top of the 5.85 mW that run T5's
# workload gave it) through eighteen 0.096 um M4 pins on an 8.36 um wide block, where the core grid's M5 straps,
# 5.4 um apart, crossed each pin once or twice. Here M5 straps every 1.08 um cross each pin about eight times, and
# M6 and M7 straps every 2.16 um take the current up to the mesh over the block and its halo. With the mesh above,
# this grid took the sequence register file from 2.76% to 1.55% on VDD and from 2.41% to 1.21% on VSS. It covers
# about 12 x 32 um twice, where it takes 25% of the M5 tracks, 21% of M6 and 37% of M7 (run T5's grid took 7%, 15%
# and 11% there). The nearest M5 strap stands 0.25 um inside the east edge, where the M4 signal pins are.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2 2 2 2}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

# SRAMs: M4 supply pins, met by the M5 straps that cross them. At 8 mW each they stayed under 1% with the mesh
# (0.85% on VDD and 0.93% on VSS at worst), so their M5 stays at the core grid's 5.4 um.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

# The platform gives M8 and M9 no resistance, and the drop analysis stops on a layer without one. These are the
# minimum-width values of the kit's extraction rules, kept in the database for the later stages.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
