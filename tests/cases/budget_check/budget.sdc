# A small budget for tests/test_scripts.py
set clock_period   714
set clock_arrival  330   ;# planned arrival
set spine_in       200   ;# spine input reason
set spine_out      200
set scan_en_max    300
set scan_in_max    300
set scan_out_max   300
set media_in       400
set media_out      400
set pass_in        365   ;# pass-through input reason
set pass_out       340
set hold_in        0
set hold_out       0
