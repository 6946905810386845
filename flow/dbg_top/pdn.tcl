add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# center and channels: rails, M5 straps, M6 and M7 straps up to the M8 and M9 mesh
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
# M6 every 5.4 um and M7 every 10.8 um, because each macro's current enters along a row through
# its middle and runs along the macro's M4 or M5 pins to the nearest M6 strap. At twice these
# pitches the drop was 3.6% (run top-route-1), and at these 1.58% (run top-route-2).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
# M8 and M9 every 15 um, because the tiles of release 1.1 draw 19% more power on 28% less area: at
# 30 um the drop at the tiles was 2.46% (run record-1.1), at 15 um 0.88%, at the bank SRAMs
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 15.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 15.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cut pitches keep the V6 and V8 arrays within the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: M6 straps join their M5 pins
define_pdn_grid -name tiles -macro -cells dbg_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs: M5 straps join their M4 pins
define_pdn_grid -name rams -macro -cells {fakeram7_64x256 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
