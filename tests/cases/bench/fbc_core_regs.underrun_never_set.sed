# Underrun flag that never sets
s/^      display_underrun <= underrun_seen || (display_underrun \&\& !underrun_clear);$/      display_underrun <= display_underrun \&\& !underrun_clear;/
