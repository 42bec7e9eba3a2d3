s/^  SIZE 3612 BY 2407.86 ;/  SIZE 3600 BY 2407.86 ;/
/^  PIN test_mode$/,/^  END test_mode$/ s/RECT  431.9 0 432.1 1 ;/RECT  435.26 0 435.46 1 ;/
