# Rename the scope of every cell, so that only the block's ports find their activity
1,/^\$enddefinitions/!b
/^\$scope module \(idle_power_tb\|u_dut\) \$end$/b
s/^\$scope module \(.*\) \$end$/$scope module renamed_\1 $end/
