# ============================================================================
# pdn.tcl : M9 straps over the L, M8 over the RAMs, rails
# ============================================================================

source $::env(TDF_ROOT)/flow/lib.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the block's supply pins. Each net has a strap every 10 um,
# so that the 12 um of rows in a RAM channel cross both nets. The rails
# reach M9 through stacks of at most two cuts a row, which leave most of the
# M3 to M7 tracks under a strap free.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $::tdf_strap_width -pitch $::tdf_strap_pitch \
    -spacing [expr {$::tdf_strap_pitch / 2.0 - $::tdf_strap_width}] -offset $::tdf_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# ----------------------------------------------------------------------------
# RAM grid
# ----------------------------------------------------------------------------

# M8 straps run only over the RAMs. Over the rows, a via stack from a rail to
# M9 cannot pass an M8 strap, and pdngen leaves the rails of the other net
# under every such strap unconnected (PDN-0179).
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $rams [$master getName]] < 0} {
        lappend rams [$master getName]
    }
}
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
              $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -macro -cells $rams -name rams -voltage_domains CORE -halo $halo
add_pdn_stripe -grid rams -layer M8 -width 0.8 -spacing 2.2 -pitch 6.0 -offset 1.5
# The stacks from the RAMs' M4 straps to M9 take at most four cuts a row.
# A stack of n cuts at a pitch of 0.114 um lands on M5 with (n - 1) x 0.114 +
# 0.024 um and on M6 and M7 with (n - 1) x 0.114 + 0.032 um. Seven cuts broke
# the 0.64 um maximum of M7 (rule M7.W.2, run r7e); five gave an M5 landing
# of 0.480 um, an even multiple of M5's minimum width (rule M5.W.3, run r7z).
# Four give 0.366 um on M4 and M5 and 0.374 um on M6 and M7: within every
# maximum, and no multiple of 48 or 64 nm.
add_pdn_connect -grid rams -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4
add_pdn_connect -grid rams -layers {M8 M9} -cut_pitch {0.114 0.114}
