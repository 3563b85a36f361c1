# ------------------------------------------------------------------------------
# extract.tcl    Parasitics of a routed database
# ------------------------------------------------------------------------------

# A session of its own, because extraction drops the router's patches from
# the database that it reads.
set from_database 1
source flow/setup.tcl

set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb

set_cut_resistances
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$stage.spef
