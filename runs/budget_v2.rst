.. written by scripts/budget_record.py from constraints/bonaire_slice.func.sdc, constraints/bonaire_slice.shift.sdc and the flat timing of commit 2c131c0

Budget version 2: the slice's port budget in functional mode, in ps against the
mean arrival of the slice's own registers, with the period of 714 ps and the
clock pin's planned arrival of 350 ps. Input budgets are the time
outside the slice before the port, output budgets the time outside after it.

The budget of each port (bus), its maximum for setup and its minimum for hold:

================  ====================  ========  ========  =============================================================
Ports             Group                 Max (ps)  Min (ps)  Reason
================  ====================  ========  ========  =============================================================
cfg_enable        spine inputs          375       16        345 at slice0
cfg_shadow_base   spine inputs          429       13        399 at slice2
cfg_threshold     spine inputs          425       13        395 at slice2
rst_n             spine inputs          241       19        211 at slice6
sreq_data         spine inputs          386       0         356 at slice7
sreq_valid        spine inputs          373       0         343 at slice7
cmt_done          spine outputs         328       0         298 at slice7
cmt_early         spine outputs         352       0         322 at slice6
sreq_credit       spine outputs         192       0         162 at slice6
stat_alloc        spine outputs         368       0         338 at slice7
stat_full         spine outputs         327       0         297 at slice3
stat_shadow_read  spine outputs         356       0         326 at slice7
scan_en           scan enable           300       0         top's scan_en tree from the north end down the spine
scan_in           scan inputs           300       0         previous slice's last scan flop, about 200 um along the spine
scan_out          scan outputs          300       0         next slice's first scan flop, about 200 um along the spine
media_credit      media inputs          434       -30       404 at slice7
media_cmd         media outputs         502       0         472 at slice2
media_valid       media outputs         452       0         422 at slice2
pt_in             pass-through inputs   390       0         360 at slice2
pt_out            pass-through outputs  462       0         432 at slice3, the south end
scan_in, shift    scan inputs           3563      0         3533 at slice0, from the top's scan_in port
scan_out, shift   scan outputs          4069      76        4039 at slice7, to the top's scan_out port
================  ====================  ========  ========  =============================================================

Worst flat setup at SS in func mode (ps), by port group and context:

====================  ======  ======  ======  ======  ======  ======  ======  ======
Port group            slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
====================  ======  ======  ======  ======  ======  ======  ======  ======
spine inputs          +92.1   +95.9   +122.4  +110.0  +94.8   +114.7  +123.8  +109.3
spine outputs         +107.3  +95.9   +136.1  +168.2  +94.8   +126.4  +146.7  +133.3
scan enable           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan inputs           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan outputs          n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
media inputs          +47.5   +47.9   +46.6   +44.5   +46.5   +47.0   +45.5   +44.1
media outputs         +37.6   +37.9   +49.6   +55.0   +35.9   +35.6   +47.1   +65.9
pass-through inputs   +204.8  +250.2  +237.9  +247.9  +218.3  +250.0  +238.4  +248.1
pass-through outputs  +250.2  +237.9  +247.9  +69.5   +250.0  +238.4  +248.1  +75.6
====================  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat hold at FF in func mode (ps), by port group and context:

====================  ======  ======  ======  ======  ======  ======  ======  ======
Port group            slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
====================  ======  ======  ======  ======  ======  ======  ======  ======
spine inputs          +66.1   +67.0   +74.1   +82.6   +67.8   +67.6   +72.8   +83.3
spine outputs         +113.7  +115.7  +87.9   +94.9   +115.9  +112.2  +100.0  +106.0
scan enable           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan inputs           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan outputs          n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
media inputs          +9.9    +9.3    +10.5   +12.6   +10.6   +10.2   +11.3   +13.0
media outputs         +41.3   +42.0   +55.7   +46.6   +41.4   +40.9   +51.3   +46.0
pass-through inputs   +57.9   +72.7   +66.8   +75.3   +47.1   +73.1   +66.5   +75.2
pass-through outputs  +72.7   +66.8   +75.3   +53.6   +73.1   +66.5   +75.2   +52.2
====================  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat hold at SS in func mode (ps), by port group and context:

====================  ======  ======  ======  ======  ======  ======  ======  ======
Port group            slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
====================  ======  ======  ======  ======  ======  ======  ======  ======
spine inputs          +147.4  +134.3  +130.8  +140.1  +139.5  +135.2  +129.6  +140.9
spine outputs         +253.7  +258.9  +171.4  +176.0  +263.5  +242.4  +207.7  +226.1
scan enable           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan inputs           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan outputs          n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
media inputs          +71.8   +71.2   +72.7   +75.0   +72.8   +72.3   +73.9   +75.4
media outputs         +96.2   +96.2   +101.1  +105.8  +96.9   +95.1   +104.3  +115.1
pass-through inputs   +135.6  +120.7  +112.7  +123.5  +133.5  +121.3  +112.5  +123.5
pass-through outputs  +120.7  +112.7  +123.5  +118.5  +121.3  +112.5  +123.5  +128.1
====================  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat setup at FF in func mode (ps), by port group and context:

====================  ======  ======  ======  ======  ======  ======  ======  ======
Port group            slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
====================  ======  ======  ======  ======  ======  ======  ======  ======
spine inputs          +343.5  +349.0  +347.1  +335.9  +345.1  +348.3  +348.4  +335.2
spine outputs         +379.6  +369.4  +381.1  +385.4  +372.7  +382.5  +375.5  +361.6
scan enable           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan inputs           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan outputs          n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
media inputs          +185.6  +186.2  +185.0  +183.2  +185.0  +185.3  +184.2  +182.7
media outputs         +169.8  +169.0  +189.7  +180.1  +169.1  +168.9  +182.7  +179.5
pass-through inputs   +454.5  +448.4  +438.7  +446.1  +473.8  +448.1  +439.1  +446.2
pass-through outputs  +448.4  +438.7  +446.1  +195.0  +448.1  +439.1  +446.2  +195.4
====================  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat setup at SS in shift mode (ps), by port group and context:

============  =======  =======  =======  =======  =======  =======  =======  =======
Port group    slice0   slice1   slice2   slice3   slice4   slice5   slice6   slice7
============  =======  =======  =======  =======  =======  =======  =======  =======
scan inputs   +6225.2  +9257.2  +9281.9  +9279.3  +8885.9  +9268.6  +9234.8  +9268.0
scan outputs  +9257.2  +9281.9  +9279.3  +8885.9  +9268.6  +9234.8  +9268.0  +5986.4
============  =======  =======  =======  =======  =======  =======  =======  =======

Worst flat hold at FF in shift mode (ps), by port group and context:

============  ======  ======  ======  ======  ======  ======  ======  ======
Port group    slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
============  ======  ======  ======  ======  ======  ======  ======  ======
scan inputs   +61.1   +147.6  +147.5  +165.6  +293.2  +172.0  +146.4  +166.4
scan outputs  +147.6  +147.5  +165.6  +293.2  +172.0  +146.4  +166.4  +215.0
============  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat hold at SS in shift mode (ps), by port group and context:

============  ======  ======  ======  ======  ======  ======  ======  ======
Port group    slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
============  ======  ======  ======  ======  ======  ======  ======  ======
scan inputs   +165.2  +327.1  +326.1  +351.8  +578.9  +352.8  +327.9  +347.0
scan outputs  +327.1  +326.1  +351.8  +578.9  +352.8  +327.9  +347.0  +342.6
============  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat setup at FF in shift mode (ps), by port group and context:

============  =======  =======  =======  =======  =======  =======  =======  =======
Port group    slice0   slice1   slice2   slice3   slice4   slice5   slice6   slice7
============  =======  =======  =======  =======  =======  =======  =======  =======
scan inputs   +6438.3  +9604.0  +9613.1  +9617.1  +9411.0  +9608.6  +9598.5  +9608.7
scan outputs  +9604.0  +9613.1  +9617.1  +9411.0  +9608.6  +9598.5  +9608.7  +6273.9
============  =======  =======  =======  =======  =======  =======  =======  =======

Outside delay used in func mode (ps): the budget less the slack that flat timing gains over
the slice alone at the same port. Setup at SS gives the most and least over every bit and
context against the maximum, hold at FF the least against the minimum, each with the
slice's own worst slack on its budget:

================  ===  ====  ===================  =======  =====  ======  ===  ========  =======  ========
Ports             Max  Most  Bit                  Context  Least  Alone   Min  Least FF  Context  Alone FF
================  ===  ====  ===================  =======  =====  ======  ===  ========  =======  ========
cfg_enable        375  294                        slice3   246    +135.1  16   78        slice1   +31.8
cfg_shadow_base   429  338   cfg_shadow_base[30]  slice2   211    +52.1   13   54        slice5   +24.3
cfg_threshold     425  310   cfg_threshold[4]     slice2   199    +67.4   13   50        slice5   +30.0
rst_n             241  194                        slice0   163    +45.3   19   55        slice1   +32.7
sreq_data         386  290   sreq_data[61]        slice7   158    +56.0   0    36        slice0   +28.4
sreq_valid        373  271                        slice7   178    +108.6  0    41        slice1   +28.7
cmt_done          328  295                        slice5   199    +176.9  0    49        slice2   +38.7
cmt_early         352  308                        slice2   188    +142.4  0    53        slice3   +45.0
sreq_credit       192  168                        slice4   95     +70.9   0    58        slice3   +45.8
stat_alloc        368  289                        slice0   214    +126.7  0    53        slice2   +44.0
stat_full         327  292                        slice1   189    +175.8  0    59        slice3   +39.5
stat_shadow_read  356  291                        slice5   212    +149.3  0    55        slice3   +40.2
media_credit      434  417                        slice7   413    +26.7   -30  -23       slice1   +2.3
media_cmd         502  483   media_cmd[37]        slice5   416    +7.2    0    8         slice5   +30.7
media_valid       452  441                        slice0   414    +32.2   0    8         slice5   +52.9
pt_in             390  241   pt_in[574]           slice0   96     +23.1   0    19        slice4   +21.7
pt_out            462  434   pt_out[214]          slice3   124    +11.6   0    7         slice7   +31.2
================  ===  ====  ===================  =======  =====  ======  ===  ========  =======  ========

Outside delay used in shift mode (ps): the budget less the slack that flat timing gains over
the slice alone at the same port. Setup at SS gives the most and least over every bit and
context against the maximum, hold at FF the least against the minimum, each with the
slice's own worst slack on its budget:

========  ====  ====  ===========  =======  =====  =======  ===  ========  =======  ========
Ports     Max   Most  Bit          Context  Least  Alone    Min  Least FF  Context  Alone FF
========  ====  ====  ===========  =======  =====  =======  ===  ========  =======  ========
scan_in   3563  3524  scan_in[2]   slice0   284    +6163.9  0    33        slice0   +24.9
scan_out  4069  3750  scan_out[6]  slice7   309    +5639.1  76   103       slice5   +108.7
========  ====  ====  ===========  =======  =====  =======  ===  ========  =======  ========
