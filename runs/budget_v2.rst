.. written by scripts/budget_record.py from constraints/bonaire_slice.func.sdc, constraints/bonaire_slice.shift.sdc and the flat timing of commit 63df882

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
spine inputs          +27.4   +32.6   +75.6   +85.1   +28.7   +31.7   +77.0   +83.3
spine outputs         +149.5  +148.3  +193.3  +176.1  +156.0  +182.9  +189.9  +183.8
scan enable           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan inputs           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan outputs          n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
media inputs          +9.7    +10.6   +13.5   +13.3   +9.2    +9.7    +14.1   +14.4
media outputs         +63.4   +50.7   +38.3   +37.7   +55.8   +52.8   +37.7   +37.5
pass-through inputs   +184.1  +250.7  +240.0  +249.9  +192.0  +250.4  +240.5  +250.1
pass-through outputs  +250.7  +240.0  +249.9  +33.0   +250.4  +240.5  +250.1  +32.4
====================  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat hold at FF in func mode (ps), by port group and context:

====================  ======  ======  ======  ======  ======  ======  ======  ======
Port group            slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
====================  ======  ======  ======  ======  ======  ======  ======  ======
spine inputs          +54.6   +59.0   +57.2   +63.3   +61.1   +58.8   +62.1   +65.1
spine outputs         +60.4   +65.8   +76.7   +100.1  +66.3   +43.8   +68.0   +90.2
scan enable           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan inputs           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan outputs          n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
media inputs          +22.6   +24.0   +20.6   +20.5   +23.1   +22.5   +22.6   +22.3
media outputs         +55.0   +64.2   +48.1   +48.6   +54.3   +58.4   +47.8   +48.2
pass-through inputs   +40.2   +72.4   +65.8   +73.1   +41.3   +72.9   +65.5   +73.1
pass-through outputs  +72.4   +65.8   +73.1   +61.3   +72.9   +65.5   +73.1   +60.8
====================  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat hold at SS in func mode (ps), by port group and context:

====================  ======  ======  ======  ======  ======  ======  ======  ======
Port group            slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
====================  ======  ======  ======  ======  ======  ======  ======  ======
spine inputs          +163.3  +166.5  +139.0  +127.0  +162.4  +167.6  +137.8  +128.8
spine outputs         +150.6  +154.1  +149.7  +166.2  +155.7  +103.9  +114.1  +152.6
scan enable           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan inputs           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan outputs          n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
media inputs          +102.6  +101.0  +98.7   +98.8   +103.3  +102.7  +97.5   +97.2
media outputs         +134.9  +124.5  +116.6  +117.2  +127.2  +124.0  +116.4  +116.7
pass-through inputs   +122.3  +120.5  +111.4  +121.2  +115.7  +121.1  +111.1  +121.2
pass-through outputs  +120.5  +111.4  +121.2  +107.1  +121.1  +111.1  +121.2  +108.4
====================  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat setup at FF in func mode (ps), by port group and context:

====================  ======  ======  ======  ======  ======  ======  ======  ======
Port group            slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
====================  ======  ======  ======  ======  ======  ======  ======  ======
spine inputs          +310.3  +312.4  +327.1  +337.3  +311.6  +311.5  +328.6  +335.4
spine outputs         +404.7  +391.3  +396.8  +383.1  +404.5  +407.9  +416.9  +392.5
scan enable           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan inputs           n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
scan outputs          n/a     n/a     n/a     n/a     n/a     n/a     n/a     n/a
media inputs          +171.9  +169.6  +173.1  +173.1  +171.4  +171.9  +171.1  +171.4
media outputs         +181.6  +190.2  +170.7  +170.6  +182.2  +184.0  +172.0  +171.5
pass-through inputs   +444.6  +448.8  +440.3  +448.1  +452.2  +448.4  +440.7  +448.2
pass-through outputs  +448.8  +440.3  +448.1  +192.7  +448.4  +440.7  +448.2  +192.7
====================  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat setup at SS in shift mode (ps), by port group and context:

============  =======  =======  =======  =======  =======  =======  =======  =======
Port group    slice0   slice1   slice2   slice3   slice4   slice5   slice6   slice7
============  =======  =======  =======  =======  =======  =======  =======  =======
scan inputs   +6207.6  +9233.2  +9264.4  +9263.2  +8964.8  +9241.4  +9259.9  +9243.0
scan outputs  +9233.2  +9264.4  +9263.2  +8964.8  +9241.4  +9259.9  +9243.0  +5690.3
============  =======  =======  =======  =======  =======  =======  =======  =======

Worst flat hold at FF in shift mode (ps), by port group and context:

============  ======  ======  ======  ======  ======  ======  ======  ======
Port group    slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
============  ======  ======  ======  ======  ======  ======  ======  ======
scan inputs   +59.9   +153.6  +150.0  +172.3  +301.6  +171.8  +141.0  +154.8
scan outputs  +153.6  +150.0  +172.3  +301.6  +171.8  +141.0  +154.8  +299.1
============  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat hold at SS in shift mode (ps), by port group and context:

============  ======  ======  ======  ======  ======  ======  ======  ======
Port group    slice0  slice1  slice2  slice3  slice4  slice5  slice6  slice7
============  ======  ======  ======  ======  ======  ======  ======  ======
scan inputs   +154.0  +336.8  +329.9  +373.7  +582.5  +354.3  +316.0  +340.9
scan outputs  +336.8  +329.9  +373.7  +582.5  +354.3  +316.0  +340.9  +564.0
============  ======  ======  ======  ======  ======  ======  ======  ======

Worst flat setup at FF in shift mode (ps), by port group and context:

============  =======  =======  =======  =======  =======  =======  =======  =======
Port group    slice0   slice1   slice2   slice3   slice4   slice5   slice6   slice7
============  =======  =======  =======  =======  =======  =======  =======  =======
scan inputs   +6428.2  +9606.5  +9611.9  +9603.2  +9440.1  +9603.5  +9602.0  +9602.1
scan outputs  +9606.5  +9611.9  +9603.2  +9440.1  +9603.5  +9602.0  +9602.1  +6142.4
============  =======  =======  =======  =======  =======  =======  =======  =======

Outside delay used in func mode (ps): the budget less the slack that flat timing gains over
the slice alone at the same port. Setup at SS gives the most and least over every bit and
context against the maximum, hold at FF the least against the minimum, each with the
slice's own worst slack on its budget:

================  ===  ====  ===================  =======  =====  ======  ===  ========  =======  ========
Ports             Max  Most  Bit                  Context  Least  Alone   Min  Least FF  Context  Alone FF
================  ===  ====  ===================  =======  =====  ======  ===  ========  =======  ========
cfg_enable        375  391                        slice2   296    +135.1  16   80        slice1   +31.8
cfg_shadow_base   429  408   cfg_shadow_base[20]  slice3   233    +52.1   13   43        slice5   +24.3
cfg_threshold     425  391   cfg_threshold[1]     slice2   244    +67.4   13   51        slice5   +30.0
rst_n             241  259                        slice0   201    +45.3   19   50        slice3   +32.7
sreq_data         386  322   sreq_data[47]        slice0   178    +56.0   0    23        slice0   +28.4
sreq_valid        373  310                        slice4   209    +108.6  0    39        slice0   +28.7
cmt_done          328  298                        slice3   164    +176.9  0    7         slice5   +38.7
cmt_early         352  304                        slice6   147    +142.4  0    -1        slice5   +45.0
sreq_credit       192  115                        slice1   22     +70.9   0    9         slice5   +45.8
stat_alloc        368  311                        slice7   176    +126.7  0    11        slice5   +44.0
stat_full         327  327                        slice3   187    +175.8  0    13        slice5   +39.5
stat_shadow_read  356  325                        slice3   204    +149.3  0    25        slice0   +40.2
media_credit      434  452                        slice4   446    +26.7   -30  -12       slice3   +2.3
media_cmd         502  509   media_cmd[70]        slice3   428    +7.2    0    11        slice2   +30.7
media_valid       452  408                        slice3   385    +32.2   0    -5        slice6   +52.9
pt_in             390  301   pt_in[4]             slice0   96     +23.1   0    11        slice0   +21.7
pt_out            462  520   pt_out[39]           slice3   123    +11.6   0    -18       slice7   +31.2
================  ===  ====  ===================  =======  =====  ======  ===  ========  =======  ========

Outside delay used in shift mode (ps): the budget less the slack that flat timing gains over
the slice alone at the same port. Setup at SS gives the most and least over every bit and
context against the maximum, hold at FF the least against the minimum, each with the
slice's own worst slack on its budget:

========  ====  ====  ============  =======  =====  =======  ===  ========  =======  ========
Ports     Max   Most  Bit           Context  Least  Alone    Min  Least FF  Context  Alone FF
========  ====  ====  ============  =======  =====  =======  ===  ========  =======  ========
scan_in   3563  3537  scan_in[4]    slice0   293    +6163.9  0    32        slice0   +24.9
scan_out  4069  4018  scan_out[10]  slice7   318    +5639.1  76   94        slice5   +108.7
========  ====  ====  ============  =======  =====  =======  ===  ========  =======  ========
