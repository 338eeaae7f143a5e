add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps over rows and macros, M6 straps that the top picks up as pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# the route's VRF table, 6 um tall and read every cycle, met a single M6 pair at 5.4 um and dropped 0.9% through its
# vias, so the route's pin straps stand twice as dense
set m6_pitch [expr {$::env(DESIGN_NAME) eq "route" ? 2.7 : 5.4}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the fakerams' supply bars on M4 meet M5 straps five times as dense as the core's, since a small memory read every
# cycle drew its current through two or three straps and dropped 1.6% of the supply (the VRF table, 5.3 mW)
set dense_macros [lsearch -all -inline -not $::env(MACRO_NAMES) fakeram7_64x28]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $dense_macros -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# the VRF table draws the most current for its size (5.3 mW in 14.6 x 6 um), and its vias to M6 held 0.6% of drop at
# the macros' strap pitch: its M5 straps stand twice as dense, so that each M6 strap over it meets twice the cuts. The
# straps keep the macros' width, since wider ones draw M4 via shapes that break the deck's width rule on the pin bars.
define_pdn_grid -name vrf_macro -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid vrf_macro -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid vrf_macro -layers {M4 M5}
add_pdn_connect -grid vrf_macro -layers {M5 M6}
