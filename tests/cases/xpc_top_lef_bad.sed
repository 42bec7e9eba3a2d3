s/^  SIZE 3612 BY 2407.86 ;/  SIZE 3600 BY 2407.86 ;/
/^  PIN test_mode$/,/^  END test_mode$/ s/RECT  435.26 0 435.46 1 ;/RECT  438.62 0 438.82 1 ;/
