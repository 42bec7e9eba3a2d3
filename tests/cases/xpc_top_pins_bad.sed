/^    - test_mode + NET/,/;/ s/FIXED ( 435360 500 ) N/FIXED ( 435360 90500 ) N/
