# from kairouan_fbc_capture_ff_n40C_1v95.lib
# Drop the release header, as the model writer leaves the file
1,/^\*\/$/d
