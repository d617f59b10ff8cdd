.. written by scripts/budget_record.py from constraints/bonaire_slice.func.sdc and .shift.sdc of commit e7c6a9d and the flat timing of that commit

Budget version 1: the slice's port budget in functional mode, in ps against the
mean arrival of the slice's own registers, with the period of 714 ps and the
clock pin's planned arrival of 330 ps. Input budgets are the time
outside the slice before the port, output budgets the time outside after it.

The budget of each port (bus), its maximum for setup and its minimum for hold:

================  ====================  ========  ========  ==============================================================================
Ports             Group                 Max (ps)  Min (ps)  Reason
================  ====================  ========  ========  ==============================================================================
cfg_enable        spine inputs          200       0         clk-to-q 60, 45 of wire and 95 of skew from the row station 20 um away
cfg_shadow_base   spine inputs          200       0         clk-to-q 60, 45 of wire and 95 of skew from the row station 20 um away
cfg_threshold     spine inputs          200       0         clk-to-q 60, 45 of wire and 95 of skew from the row station 20 um away
rst_n             spine inputs          200       0         clk-to-q 60, 45 of wire and 95 of skew from the row station 20 um away
sreq_data         spine inputs          200       0         clk-to-q 60, 45 of wire and 95 of skew from the row station 20 um away
sreq_valid        spine inputs          200       0         clk-to-q 60, 45 of wire and 95 of skew from the row station 20 um away
cmt_done          spine outputs         200       0         45 of wire, 30 of station setup and 95 of skew, rounded up
cmt_early         spine outputs         200       0         45 of wire, 30 of station setup and 95 of skew, rounded up
sreq_credit       spine outputs         200       0         45 of wire, 30 of station setup and 95 of skew, rounded up
stat_alloc        spine outputs         200       0         45 of wire, 30 of station setup and 95 of skew, rounded up
stat_full         spine outputs         200       0         45 of wire, 30 of station setup and 95 of skew, rounded up
stat_shadow_read  spine outputs         200       0         45 of wire, 30 of station setup and 95 of skew, rounded up
scan_en           scan enable           300       0         top's scan_en tree from the north end down the spine
scan_in           scan inputs           300       0         previous slice's last scan flop, about 200 um along the spine
scan_out          scan outputs          300       0         next slice's first scan flop, about 200 um along the spine
media_credit      media inputs          400       0         360 outside the die, 40 of top wire and skew to the edge port
media_cmd         media outputs         400       0         360 outside the die, 40 of top wire and skew to the edge port
media_valid       media outputs         400       0         360 outside the die, 40 of top wire and skew to the edge port
pt_in             pass-through inputs   365       0         clk-to-q 60, 210 for 102 um of wire and 95 of skew from the neighbour
pt_out            pass-through outputs  340       0         210 for 102 um of wire, 30 of the neighbour's setup and 95 of skew, rounded up
scan_in, shift    scan inputs           300       0         previous slice's last scan flop, about 200 um along the spine
scan_out, shift   scan outputs          300       0         next slice's first scan flop, about 200 um along the spine
================  ====================  ========  ========  ==============================================================================

Worst flat setup at SS in func mode (ps), by port group and context:

====================  ======  ======  ======  ======  ======  ======  ======  ======
Port group            slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
====================  ======  ======  ======  ======  ======  ======  ======  ======
spine inputs          +31.8   +27.3   +19.1   +24.1   +28.4   +27.0   +18.0   +25.2
spine outputs         +231.7  +196.2  +183.5  +175.3  +225.2  +244.1  +151.0  +145.2
scan enable           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan inputs           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan outputs          n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
media inputs          +19.7   +25.1   +19.0   +17.2   +19.3   +24.2   +18.4   +16.5
media outputs         +72.7   +53.9   +45.4   +47.4   +60.1   +55.4   +46.0   +47.9
pass-through inputs   +144.5  +92.4   +95.7   +84.9   +143.9  +92.1   +95.8   +85.4
pass-through outputs  +92.4   +95.7   +84.9   +29.4   +92.1   +95.8   +85.4   +29.9
====================  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat hold at FF in func mode (ps), by port group and context:

====================  ======  ======  ======  ======  ======  ======  ======  ======
Port group            slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
====================  ======  ======  ======  ======  ======  ======  ======  ======
spine inputs          +57.8   +46.8   +68.3   +100.4  +60.2   +52.2   +69.0   +99.2
spine outputs         +63.4   +74.1   +67.6   +48.5   +56.4   +51.2   +115.2  +75.2
scan enable           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan inputs           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan outputs          n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
media inputs          +38.0   +32.7   +38.6   +40.4   +38.5   +33.5   +39.1   +41.0
media outputs         +60.8   +57.2   +44.9   +44.2   +55.8   +56.8   +45.5   +43.8
pass-through inputs   +54.5   +85.3   +88.3   +92.4   +53.8   +85.8   +88.1   +92.5
pass-through outputs  +85.3   +88.3   +92.4   +63.8   +85.8   +88.1   +92.5   +63.4
====================  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat hold at SS in func mode (ps), by port group and context:

====================  ======  ======  ======  ======  ======  ======  ======  ======
Port group            slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
====================  ======  ======  ======  ======  ======  ======  ======  ======
spine inputs          +165.2  +163.0  +186.5  +175.9  +168.3  +172.6  +187.6  +174.8
spine outputs         +155.3  +168.2  +147.8  +105.7  +141.6  +115.6  +211.0  +156.0
scan enable           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan inputs           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan outputs          n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
media inputs          +94.6   +88.8   +95.5   +97.5   +95.1   +89.7   +96.1   +98.1
media outputs         +128.2  +118.6  +104.7  +105.5  +114.8  +117.3  +107.0  +105.1
pass-through inputs   +143.0  +175.6  +177.2  +183.1  +139.9  +176.0  +176.9  +183.2
pass-through outputs  +175.6  +177.2  +183.1  +130.0  +176.0  +176.9  +183.2  +135.7
====================  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat setup at FF in func mode (ps), by port group and context:

====================  ======  ======  ======  ======  ======  ======  ======  ======
Port group            slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
====================  ======  ======  ======  ======  ======  ======  ======  ======
spine inputs          +316.1  +309.5  +287.7  +291.9  +313.0  +309.3  +286.9  +293.1
spine outputs         +455.7  +430.8  +422.1  +399.5  +451.6  +456.8  +370.0  +382.3
scan enable           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan inputs           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan outputs          n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
media inputs          +153.1  +158.0  +152.6  +150.9  +152.7  +157.2  +152.1  +150.4
media outputs         +195.1  +183.3  +180.0  +181.2  +191.4  +182.6  +179.8  +181.5
pass-through inputs   +427.2  +387.1  +369.5  +380.4  +426.3  +386.9  +370.0  +380.7
pass-through outputs  +387.1  +369.5  +380.4  +168.9  +386.9  +370.0  +380.7  +169.4
====================  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat setup at SS in shift mode (ps), by port group and context:

============  =======  =======  =======  =======  =======  =======  =======  =======
Port group    slice0   slice1   slice2   slice3   slice4   slice5   slice6   slice7
============  =======  =======  =======  =======  =======  =======  =======  =======
scan inputs   +6206.2  +9204.3  +9213.5  +9240.0  +8893.6  +9245.5  +9152.5  +9229.9
scan outputs  +9204.3  +9213.5  +9240.0  +8893.6  +9245.5  +9152.5  +9229.9  +5716.5
============  =======  =======  =======  =======  =======  =======  =======  =======

Worst flat hold at FF in shift mode (ps), by port group and context:

============  ======  ======  ======  ======  ======  ======  ======  ======
Port group    slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
============  ======  ======  ======  ======  ======  ======  ======  ======
scan inputs   +54.8   +147.5  +150.8  +151.0  +291.7  +162.2  +155.2  +159.7
scan outputs  +147.5  +150.8  +151.0  +291.7  +162.2  +155.2  +159.7  +295.3
============  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat hold at SS in shift mode (ps), by port group and context:

============  ======  ======  ======  ======  ======  ======  ======  ======
Port group    slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
============  ======  ======  ======  ======  ======  ======  ======  ======
scan inputs   +142.7  +325.1  +324.1  +322.1  +585.9  +352.0  +332.2  +346.3
scan outputs  +325.1  +324.1  +322.1  +585.9  +352.0  +332.2  +346.3  +570.6
============  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat setup at FF in shift mode (ps), by port group and context:

============  =======  =======  =======  =======  =======  =======  =======  =======
Port group    slice0   slice1   slice2   slice3   slice4   slice5   slice6   slice7
============  =======  =======  =======  =======  =======  =======  =======  =======
scan inputs   +6429.3  +9606.8  +9597.7  +9610.7  +9427.1  +9610.6  +9573.7  +9590.0
scan outputs  +9606.8  +9597.7  +9610.7  +9427.1  +9610.6  +9573.7  +9590.0  +6165.5
============  =======  =======  =======  =======  =======  =======  =======  =======

Outside delay used in func mode (ps): the budget less the slack that flat timing gains over
the slice alone at the same port. Setup at SS gives the most and least over every bit and
context against the maximum, hold at FF the least against the minimum, each with the
slice's own worst slack on its budget:

================  ===  ====  ===================  =======  =====  ======  ===  ========  =======  ========
Ports             Max  Most  Bit                  Context  Least  Alone   Min  Least FF  Context  Alone FF
================  ===  ====  ===================  =======  =====  ======  ===  ========  =======  ========
cfg_enable        200  345                        slice0   233    +259.8  0    46        slice5   +36.7
cfg_shadow_base   200  399   cfg_shadow_base[24]  slice2   236    +246.9  0    43        slice5   +28.1
cfg_threshold     200  395   cfg_threshold[6]     slice2   234    +261.5  0    43        slice5   +34.2
rst_n             200  211                        slice6   197    +29.0   0    49        slice0   +26.3
sreq_data         200  356   sreq_data[7]         slice7   167    +252.6  0    14        slice1   +28.8
sreq_valid        200  343                        slice7   199    +269.9  0    28        slice1   +33.6
cmt_done          200  298                        slice7   181    +272.5  0    10        slice4   +54.6
cmt_early         200  322                        slice6   144    +274.9  0    -3        slice5   +54.1
sreq_credit       200  162                        slice6   25     +132.1  0    22        slice3   +26.3
stat_alloc        200  338                        slice7   216    +304.3  0    20        slice2   +47.8
stat_full         200  297                        slice3   149    +272.5  0    1         slice5   +54.9
stat_shadow_read  200  326                        slice7   189    +271.2  0    12        slice5   +55.2
media_credit      400  404                        slice7   395    +20.3   0    -30       slice1   +62.4
media_cmd         400  472   media_cmd[25]        slice2   357    +65.8   0    -16       slice7   +39.4
media_valid       400  422                        slice2   378    +94.4   0    -7        slice7   +54.4
pt_in             365  360   pt_in[400]           slice2   141    +29.4   0    28        slice4   +17.0
pt_out            340  432   pt_out[514]          slice3   125    +9.3    0    -45       slice7   +52.2
================  ===  ====  ===================  =======  =====  ======  ===  ========  =======  ========

Outside delay used in shift mode (ps): the budget less the slack that flat timing gains over
the slice alone at the same port. Setup at SS gives the most and least over every bit and
context against the maximum, hold at FF the least against the minimum, each with the
slice's own worst slack on its budget:

========  ===  ====  ===========  =======  =====  =======  ===  ========  =======  ========
Ports     Max  Most  Bit          Context  Least  Alone    Min  Least FF  Context  Alone FF
========  ===  ====  ===========  =======  =====  =======  ===  ========  =======  ========
scan_in   300  3533  scan_in[0]   slice0   271    +9404.4  0    19        slice0   +29.8
scan_out  300  4039  scan_out[7]  slice7   289    +9397.2  0    106       slice4   +41.1
========  ===  ====  ===========  =======  =====  =======  ===  ========  =======  ========
