# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
# Rails on M1 and M2, straps on M5 and M6, and an M7 mesh at 5.4 um over
# the whole L. The payload SRAM row draws about 2.6 W/mm2, and the mesh is
# kept at the density that the row needs everywhere, so that no second grid
# meets it at the row's edge. M6 to M7 vias stand at 0.34 um, since
# pdngen's default breaks the V6 spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions
# Their supply pins are M6 straps, taken up by the M7 mesh. Their signal pins
# stand on M5 along the north and south edges at a 0.192 um step, so the core
# grid's M5 straps stop 2 um short of those edges (halo: west, south, east,
# north), where the tap halo leaves no rows: ending at the edge, a strap stood
# within 0.2 um of 208 pins, and about 170 M5 spacing, end-of-line and short
# violations stayed from pass to pass of run T19's detailed route.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lro_port -halo {0 2 0 2}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
# Their supply pins are M4 rails, joined by M5 straps across them.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x128} \
    -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
