source $::env(LLE_FLOW)/setup.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M7 RESERVATION
# The top keeps a third of the M7 tracks over the block for its SerDes routes. We block M7 in
# evenly spaced vertical stripes covering a third of the die's width. The supply straps on M7
# flank every stripe.
lassign [lle_die] die_left die_bottom die_right die_top
set reserved_stripes 6
set reserved_pitch [expr {($die_right - $die_left) / $reserved_stripes}]
set reserved_width [expr {$reserved_pitch / 3.0}]
set m7 [[ord::get_db_tech] findLayer M7]
for {set stripe 0} {$stripe < $reserved_stripes} {incr stripe} {
  set centre [expr {$die_left + ($stripe + 0.5) * $reserved_pitch}]
  odb::dbObstruction_create [lle_block] $m7 \
    [lle_database_units [expr {$centre - $reserved_width / 2.0}]] [lle_database_units $die_bottom] \
    [lle_database_units [expr {$centre + $reserved_width / 2.0}]] [lle_database_units $die_top]
}

# CORE GRID
# M1 and M2 rails, M5 and M6 straps as in the platform's grid, M7 straps as the block's supply pins.
lassign [lle_core] core_left core_bottom core_right core_top
set strap_width 0.544
set strap_spacing 0.544
set pair_width [expr {2 * $strap_width + $strap_spacing}]

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# An extra M5 pair just east of the register files' halo feeds the rails of the lane strip, which
# otherwise reach the grid only at the next M5 pair about 4 um further east.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {$::lle_regfile_width + 1.2}] -number_of_straps 1

# M7 STRAPS
# A strap pair on each side of every reserved stripe, one over the elastic-buffer macros at the
# west edge and one at the east edge. With one pair midway between stripes, the lane strip west of
# the first pair dropped 18.9% (run first_pass).
# An offset places the first strap's centre, not its edge. Taken as the edge in runs first_pass
# to fourth_pass, it moved each pair half a strap west, so the VSS strap east of every stripe
# overlapped the stripe and pdngen left it out.
set strap_clearance 0.2
set west_of_stripe [expr {$die_left + $reserved_pitch / 3.0 - $strap_clearance - $pair_width + $strap_width / 2.0 - $core_left}]
set east_of_stripe [expr {$die_left + 2.0 * $reserved_pitch / 3.0 + $strap_clearance + $strap_width / 2.0 - $core_left}]
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $reserved_pitch -offset $west_of_stripe -number_of_straps $reserved_stripes
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $reserved_pitch -offset $east_of_stripe -number_of_straps $reserved_stripes
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $reserved_pitch -offset 0.5 -number_of_straps 1
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $reserved_pitch -offset [expr {$core_right - $core_left - 0.5 - $pair_width}] -number_of_straps 1

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias between the M6 and M7 straps stand 34 nm apart by default, under the deck's 45 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRIDS
# The elastic-buffer register files draw 1 mW each on 6 x 17 um, and over the core grid alone
# their centres dropped 3% behind the few M5 to M6 vias. Their own grid has M5 straps at 1 um and
# M6 straps joined to the M7 pair above them.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_32x46 -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.0 -offset 0.5
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# M5 straps over every other macro reach its M4 supply pins and join the M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

