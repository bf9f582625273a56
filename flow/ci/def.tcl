source flow/common/open.tcl
write_def $::env(DEF_OUT)
