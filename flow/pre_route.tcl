# DECOUPLING
# Decap cells go in before detailed routing, since placed after it they break the kit's Metal1 spacing. The
# voltage map of VDD steers them towards the drop. A decap_8 has about 36 fF (2.84 um2 of thin gate oxide in the
# kit's netlist) and a decap_4 half of it. The 370 pF take about a tenth of the free sites.
set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD
insert_decap -target_cap 370 -cells {sg13g2_decap_8 0.036 sg13g2_decap_4 0.018}
global_connect
