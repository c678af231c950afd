# Units that set_layer_rc takes on ASAP7, on a chain that chain_sta.py wrote
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_verilog $::env(TRUNK_RC_WORK)/chains/BUFx16f_M7_1w2s_rcx_100_dmp_ceff_elmore_v0.v
link_design chain
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
report_layer_rc
