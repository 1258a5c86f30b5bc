# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 1.0
# at this pitch and offset each net has an M8 strap at or just beside every feed point that the
# integration notes assume on the M9 straps (both ends and the middle, y 2.95, 49.5 and 96.1), so that
# no feed reaches the grid through several um of the thin M9. 1.0 um between the nets is the spacing
# of wide M8.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 11.28 -offset 1.12
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays put cuts 34 nm apart; the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# the default V8 arrays break the wire checks of the GDS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps across their M4 supply pins, joined to the core grid's M6. A register file draws
# 10 mA, so the straps are wide enough for five V5 cuts at each M6 crossing.
foreach {cell halo} [list fakeram7_128x64 $::env(PDN_FEEDBACK_MACRO_HALO) fakeregfile_128x64 {1.0 1.0 1.0 1.0}] {
    define_pdn_grid -name $cell -voltage_domains CORE -macro -cells $cell -halo $halo
    add_pdn_stripe -grid $cell -layer M5 -width 0.312 -spacing 0.768 -pitch 2.16 -offset 1.0
    add_pdn_connect -grid $cell -layers {M4 M5}
    add_pdn_connect -grid $cell -layers {M5 M6}
}
