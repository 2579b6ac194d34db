source flow/common.tcl

read_db $::env(FLOW_IN)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps serve the band and the channels, and stop at
# the tiles, which occupy those layers. M7 runs over the whole die and joins
# the band's M6 and the tiles' M6 pins to the M8 and M9 mesh, which carries
# the power and holds the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# V6 and V8 arrays at pdngen's default cut pitch break the kit's via spacing
# rules, which only the sign-off deck sees, so both get a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The tiles' M6 pins meet the M7 straps, and the SRAMs' M4 pins the M5
# straps that cross them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells fqu_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

# The register files are 8.4 um wide, so the core's M5 straps at 5.4 um
# crossed each with one strap of each net, and sign-off's static analysis
# on the bump feed read the worst drop of the top at the east register
# file: 20.6 mV on VSS (2.94%, share 2.5%) and 17.1 mV on VDD, with up to
# 13.2 mV on the cells between the two, where the rest of the band read
# at most 8.1 mV (build P1 of run top-east-pair; the
# register files' power, 8.8 mW each, is an estimate from typical-only
# models). Their own M5 straps, every 1.08 um, cross each with eight
# straps of each net.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_128x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOW_OUT)
