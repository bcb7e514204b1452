# Liberty abstract of one mode at one corner, from the routed netlist with its extracted parasitics
# Through the environment: VIEWS_LIBS, VIEWS_NETLIST, VIEWS_SPEF, VIEWS_MODEL_SDC, VIEWS_LIB_NAME, VIEWS_LIBERTY

# One corner per session: with several loaded, the model takes the slow corner's arcs for every one
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# The netlist without supply ports, which would otherwise become signal pins of the model
read_verilog $::env(VIEWS_NETLIST)
link_design ssf
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)

write_timing_model -library_name $::env(VIEWS_LIB_NAME) -cell_name ssf $::env(VIEWS_LIBERTY)
