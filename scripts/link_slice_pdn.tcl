# link_slice power grid: M1/M2 rails, M5, M6 and M7 straps, supply pins on
# M7. The partitions join on their M5 supply pins, the SRAMs on their M4 stripes.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(SLICE_M5_PITCH) -offset 0.3
# M6 pairs (VSS, then VDD 0.384 um above) at 5.4 um, placed so that the
# partitions' north edge lies midway between two pairs. The partitions' pins
# on that edge leave through V5 onto M6; with the 151.74 um partition a pair
# sat on the edge itself (VSS from 152.649 to 152.937 um against the edge at
# 152.82), and the fourth top's detailed routing kept 85 markers there
# against the pair and the M5 straps that end on it.
set port_height [ord::dbu_to_microns [[[ord::get_db] findMaster link_port] getHeight]]
set m6_pitch 5.4
set m6_offset [expr {fmod($port_height + $m6_pitch / 2 - 0.192, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays stand 34 nm apart where the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions: the M6 straps land on their M5 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells link_port -orient {R0}
add_pdn_connect -grid partition -layers {M5 M6}

# SRAMs: M5 straps across their M4 supply stripes, then up to M6
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
