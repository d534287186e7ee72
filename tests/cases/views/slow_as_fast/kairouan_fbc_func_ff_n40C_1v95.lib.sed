# from kairouan_fbc_func_ss_100C_1v60.lib
# Name the slow model as the fast one, as a session with both corners loaded would write it
s/^library (kairouan_fbc_func_ss_100C_1v60) {$/library (kairouan_fbc_func_ff_n40C_1v95) {/
