# Routed chip extraction for the ECO
# Extraction drops the router's patches at off-grid pins, which the detailed router then can't read back
# (DRT-1010), so it runs in a session of its own that saves no database.
source flow/open.tcl
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 X
foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef [string map [list CORNER $corner] $::env(SPEF_PATTERN)]
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
}
