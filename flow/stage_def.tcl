# ============================================================================
# stage_def.tcl  one stage database written as DEF
# ============================================================================

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
