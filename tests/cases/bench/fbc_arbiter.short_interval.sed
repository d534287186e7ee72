# A refresh is owed every quarter interval
s/(refresh_interval < 16'd2) ? 16'd0 : refresh_interval - 16'd2;/(refresh_interval < 16'd8) ? 16'd0 : (refresh_interval >> 2) - 16'd2;/
