# Parasitics of a routed database at one corner
# Through the environment: VIEWS_LIBS, VIEWS_ODB, VIEWS_RULES, VIEWS_SPEF

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
