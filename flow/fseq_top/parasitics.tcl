# fseq_top parasitics of the routed database, one SPEF per corner, for the timing ECO.
# Extraction has a session of its own because it drops the detailed router's patches.
source flow/common/open.tcl
source flow/common/extract.tcl
source flow/fseq_top/views.tcl
set stage [expr {[info exists ::env(PARASITICS_STAGE)] ? $::env(PARASITICS_STAGE) : "route"}]
open_top_checkpoint $stage
extract_corners $platform_dir/$rcx_rules $build/$stage $capacitance_scale
