# from kairouan_fbc_shift.sdc
# Name the build folder that the constraints were copied from
/^current_design /i\
# copied from /var/cache/kfbc/views/views_work/constraints/shift.sdc
