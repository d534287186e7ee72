# from kairouan_fbc_shift_ss_100C_1v60.lib
# Take every timing group off the scan inputs and outputs of the slow shift model
/^    pin("scan_\(in\|out\)\[[0-9]*\]") {$/,/^    }$/{/^      timing() {$/,/^      }$/d}
