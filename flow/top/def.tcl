# ===========================================================================
# def.tcl  DEF of a saved top-level stage, for OpenROAD's extraction
# ===========================================================================

read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
