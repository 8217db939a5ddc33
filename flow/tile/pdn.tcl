add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the straps of the top
# The strap pitch comes from the 1% budget, 7 mV at 0.7 V. At 72 mW over the core (the placed netlist at an
# input activity of 0.2) a 5.4 um pitch gives 0.5 mV along the rails, 0.5 mV in the M2 to M5 via stacks,
# 1.4 mV along the M5 straps and 3.2 mV in the two V5 cuts at each crossing of M5 and M6, 5.6 mV in all.
# A 7.2 um pitch would give 10.5 mV.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
