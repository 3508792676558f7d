# fseq_top second timing ECO round, on the first round's routed database
set eco_from eco
set eco_to eco2
set eco_last 1
source flow/fseq_top/eco.tcl
