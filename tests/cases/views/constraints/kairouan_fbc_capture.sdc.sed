# from kairouan_fbc_capture.sdc
# Source the sign-off helper from the build machine instead of writing the port delays out
/^current_design /a\
source /opt/signoff/sdc.tcl
