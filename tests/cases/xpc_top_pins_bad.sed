/^    - test_mode + NET/,/;/ s/FIXED ( 432000 500 ) N/FIXED ( 432000 90500 ) N/
