Pin order
=========

The block abuts the reconstructor-and-driver partition along its south edge, and that
partition was placed first. Both streams therefore leave the block on the south edge in the
order below, and the partition's pins line up with them one to one. Nothing may cross the
abutted channel, so this order is part of the block's interface and changes only with the
neighbour.

South edge
----------

Each stream runs from west to east as its handshake pins and then its data bits in
ascending order, at the pitch that the layer table below gives for the south edge. The
input stream lies west of the input buffer macro (IBUF), and the output stream east of it,
so that neither group sits under the macro. The x value is the pin's centre, measured from
the die's west edge. Every value lies on a Metal4 track, so the pin is placed exactly there,
touching the south edge of the die.

=====  ============  =========  ========
Order  Port          Direction  x (um)
=====  ============  =========  ========
1      in_valid      input        129.12
2      in_ready      output       133.92
3      in_last       input        138.72
4      in_data[0]    input        143.52
5      in_data[1]    input        148.32
6      in_data[2]    input        153.12
7      in_data[3]    input        157.92
8      in_data[4]    input        162.72
9      in_data[5]    input        167.52
10     in_data[6]    input        172.32
11     in_data[7]    input        177.12
12     in_data[8]    input        181.92
13     in_data[9]    input        186.72
14     in_data[10]   input        191.52
15     in_data[11]   input        196.32
16     in_data[12]   input        201.12
17     in_data[13]   input        205.92
18     in_data[14]   input        210.72
19     in_data[15]   input        215.52
20     in_data[16]   input        220.32
21     in_data[17]   input        225.12
22     in_data[18]   input        229.92
23     in_data[19]   input        234.72
24     in_data[20]   input        239.52
25     in_data[21]   input        244.32
26     in_data[22]   input        249.12
27     in_data[23]   input        253.92
28     in_data[24]   input        258.72
29     in_data[25]   input        263.52
30     in_data[26]   input        268.32
31     in_data[27]   input        273.12
32     in_data[28]   input        277.92
33     in_data[29]   input        282.72
34     in_data[30]   input        287.52
35     in_data[31]   input        292.32
36     in_data[32]   input        297.12
37     in_data[33]   input        301.92
38     in_data[34]   input        306.72
39     in_data[35]   input        311.52
40     in_data[36]   input        316.32
41     in_data[37]   input        321.12
42     in_data[38]   input        325.92
43     in_data[39]   input        330.72
44     in_data[40]   input        335.52
45     in_data[41]   input        340.32
46     in_data[42]   input        345.12
47     in_data[43]   input        349.92
48     in_data[44]   input        354.72
49     in_data[45]   input        359.52
50     in_data[46]   input        364.32
51     in_data[47]   input        369.12
52     in_data[48]   input        373.92
53     in_data[49]   input        378.72
54     in_data[50]   input        383.52
55     in_data[51]   input        388.32
56     in_data[52]   input        393.12
57     in_data[53]   input        397.92
58     in_data[54]   input        402.72
59     in_data[55]   input        407.52
60     in_data[56]   input        412.32
61     in_data[57]   input        417.12
62     in_data[58]   input        421.92
63     in_data[59]   input        426.72
64     in_data[60]   input        431.52
65     in_data[61]   input        436.32
66     in_data[62]   input        441.12
67     in_data[63]   input        445.92
68     out_valid     output      1278.72
69     out_ready     input       1283.52
70     out_last      output      1288.32
71     out_data[0]   output      1293.12
72     out_data[1]   output      1297.92
73     out_data[2]   output      1302.72
74     out_data[3]   output      1307.52
75     out_data[4]   output      1312.32
76     out_data[5]   output      1317.12
77     out_data[6]   output      1321.92
78     out_data[7]   output      1326.72
79     out_data[8]   output      1331.52
80     out_data[9]   output      1336.32
81     out_data[10]  output      1341.12
82     out_data[11]  output      1345.92
83     out_data[12]  output      1350.72
84     out_data[13]  output      1355.52
85     out_data[14]  output      1360.32
86     out_data[15]  output      1365.12
87     out_data[16]  output      1369.92
88     out_data[17]  output      1374.72
89     out_data[18]  output      1379.52
90     out_data[19]  output      1384.32
91     out_data[20]  output      1389.12
92     out_data[21]  output      1393.92
93     out_data[22]  output      1398.72
94     out_data[23]  output      1403.52
95     out_data[24]  output      1408.32
96     out_data[25]  output      1413.12
97     out_data[26]  output      1417.92
98     out_data[27]  output      1422.72
99     out_data[28]  output      1427.52
100    out_data[29]  output      1432.32
101    out_data[30]  output      1437.12
102    out_data[31]  output      1441.92
103    out_data[32]  output      1446.72
104    out_data[33]  output      1451.52
105    out_data[34]  output      1456.32
106    out_data[35]  output      1461.12
107    out_data[36]  output      1465.92
108    out_data[37]  output      1470.72
109    out_data[38]  output      1475.52
110    out_data[39]  output      1480.32
111    out_data[40]  output      1485.12
112    out_data[41]  output      1489.92
113    out_data[42]  output      1494.72
114    out_data[43]  output      1499.52
115    out_data[44]  output      1504.32
116    out_data[45]  output      1509.12
117    out_data[46]  output      1513.92
118    out_data[47]  output      1518.72
119    out_data[48]  output      1523.52
120    out_data[49]  output      1528.32
121    out_data[50]  output      1533.12
122    out_data[51]  output      1537.92
123    out_data[52]  output      1542.72
124    out_data[53]  output      1547.52
125    out_data[54]  output      1552.32
126    out_data[55]  output      1557.12
127    out_data[56]  output      1561.92
128    out_data[57]  output      1566.72
129    out_data[58]  output      1571.52
130    out_data[59]  output      1576.32
131    out_data[60]  output      1581.12
132    out_data[61]  output      1585.92
133    out_data[62]  output      1590.72
134    out_data[63]  output      1595.52
=====  ============  =========  ========

West edge
---------

The APB pins sit beside the upper channel (C1), where the APB slave and the register file
are placed, and the clock, reset, scan and BIST pins beside the lower channel (C2). C1 runs
from the top of the layer-state macros (ST) to the bottom of the gain macros (GN), and C2
from the top of IBUF to the bottom of the frame buffers (FA). The pins of a group are spaced
at the west edge's pitch in the order below, from south to north, with the middle of the
group on the middle of its channel. Each pin is then moved to the nearest track of its
layer, and every pin touches the west edge of the die.

For example, the lower group has 23 pins, so it spans 22 x 4.2 = 92.4 um, and clk lies
46.2 um below the middle of C2, rounded to the nearest Metal3 track.

=====  =======  ===================================================================
Group  Channel  Ports, south to north
=====  =======  ===================================================================
Lower  C2       clk, rst_n, test_mode, scan_en, scan_in[0..7], scan_out[0..7], bist_en,
                bist_done, bist_fail
Upper  C1       pclk, presetn, psel, penable, pwrite, paddr[0..15], pwdata[0..31],
                prdata[0..31], pready, pslverr
=====  =======  ===================================================================

Layers
------

Every pin of an edge is on one layer. The signal pitches are ten tracks of the layer.

=====  =========  ==========
Edge   Layer      Pitch (um)
=====  =========  ==========
South  Metal4     4.8
West   Metal3     4.2
North  TopMetal1
=====  =========  ==========

Supply
------

The only supply pins are five VDD and five VSS taps on TopMetal1 along the north edge,
where the chip grid drops onto the block. VDD tap k (k = 0 to 4) is centred at x = (2k+1)/10
of the die width and its VSS tap 30 um east of it.
