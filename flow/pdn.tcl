add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core grid
# rails on M1 and M2, then straps on M5 and M6 under an M7, M8 and M9 mesh
# whose M9 straps are the block's supply pins. VDD and VSS alternate every
# 2.7 um on M6, M8 and M9, and each M8 strap lies over the M6 strap of its net,
# so that current from M8 drops straight through M7 to M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.356
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.356
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.5

# m7 straps
# minimum-width straps on the two free tracks after a reserved one, repeated
# every 28 reservation periods (5.376 um). wider M7 would reach the reserved
# tracks. offsets count to the middle of a strap. the straps run to the die
# edge, since a minimum-width strap trimmed at its last M8 via leaves the via
# short of its end enclosure.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_width [$m7 getWidth]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set core_lx [[$block getCoreArea] xMin]
set index 1
while { [lindex $m7_tracks $index] - $m7_width / 2 < $core_lx } {
  incr index 3
}
set first_free [lindex $m7_tracks $index]
set period [expr {[lindex $m7_tracks 3] - [lindex $m7_tracks 0]}]
add_pdn_stripe -grid core -layer M7 -width [expr {$m7_width / double($dbu)}] \
  -spacing [expr {($period / 3 - $m7_width) / double($dbu)}] \
  -pitch [expr {28 * $period / double($dbu)}] \
  -offset [expr {($first_free - $core_lx) / double($dbu)}] -extend_to_boundary

# vias
# V6 and V8 cuts keep the spacing of the kit's rules only at these pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grids
# the M5 straps cross the macros' M4 supply pins and drop vias onto them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid macros -layers {M4 M5}

# macro straps
# where a variant sets PDN_MACRO_STRAP_PITCH (um), its macros get M5 straps of
# their own at that pitch, VDD and VSS half a pitch apart and on M5 tracks,
# crossing the macros' M4 supply pins and joined to the core grid's M6 straps
# above, so that a macro's current leaves its pins through many straps. The
# first strap's centre lies PDN_MACRO_STRAP_OFFSET from the macro's edge, so
# that every strap lies inside the pins' span (0.048 um from each edge) on
# both macros. Without the setting the macros are fed through the core grid's
# M5 straps alone (one VDD and one VSS strap every 5.4 um).
if {[info exists ::env(PDN_MACRO_STRAP_PITCH)] && $::env(PDN_MACRO_STRAP_PITCH) ne ""} {
  set macro_pitch $::env(PDN_MACRO_STRAP_PITCH)
  set macro_width $::env(PDN_MACRO_STRAP_WIDTH)
  add_pdn_stripe -grid macros -layer M5 -width $macro_width -snap_to_grid \
    -spacing [expr {$macro_pitch / 2.0 - $macro_width}] -pitch $macro_pitch -offset $::env(PDN_MACRO_STRAP_OFFSET)
  add_pdn_connect -grid macros -layers {M5 M6}
}
