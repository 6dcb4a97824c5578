# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5, M6 straps for the top's own cells, and M7 straps over the whole L, which
# are the top's supply pins; the notch obstructions cut every layer out of the notch
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# the M7 straps carry the partitions' current from the feed points, and at a 10.8 um pitch the
# top alone dropped 2.2% against its 1.5% share; the drop falls with the pitch
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 3.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default V6 arrays stand closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# banks bring their supply as M4 stripes, which the M5 straps above them join
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -orient {R0 MY} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid banks -layers {M4 M5}

# decoder copies: their M6 straps are their supply pins, reached from the M7 straps above
define_pdn_grid -name decoders -voltage_domains CORE -macro -cells $::env(PARTITION_NAME) -orient {R0 MX} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid decoders -layers {M6 M7} -cut_pitch {0.078 0.078}
