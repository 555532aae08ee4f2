# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 straps that stop at the partitions' own M5, M6 to M9 over everything
# Run T19 dropped 4.4% (VDD) and 5.2% (VSS) against the top's 2% share. Rail ends beside a
# partition were fed from an M5 strap up to 5.6 um away, hence M5 at 2.7 um, and M7 to M9
# carried most of the rest, hence M7 at twice the density and M8 and M9 at 1.6 um on 5.2 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches above M6 come from the DRC deck: it wants 45 nm between V6 cuts (the LEF allows
# 34) and between V7 cuts, and V8 arrays at the LEF's spacing fail the GDS check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M5 pins meet M6 straps at 2.7 um
# A partition's M5 pins are 0.12 um wide (3.9 ohm/um). Sign-off's drop analysis draws each
# partition's current from the middle of every pin, and with M6 crossings 10.8 um apart the
# pins alone dropped about 15 mV in run T19.
define_pdn_grid -name partitions -macro -cells mma_partition -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.513
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08

# SRAMs: their M4 rails meet the M5 straps
define_pdn_grid -name memories -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
