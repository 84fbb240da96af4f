# ----------------------------------------------------------------------------
# export_def.tcl   Layout database of a stage written as DEF
# ----------------------------------------------------------------------------
#
# Reads EXPORT_DB and writes EXPORT_DEF.

source $::env(FLOW_SCRIPTS)/read_views.tcl
read_db $::env(EXPORT_DB)
write_def $::env(EXPORT_DEF)
