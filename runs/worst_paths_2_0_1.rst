Release 2.0.1: worst paths by mode
==================================

These are the worst setup and hold paths of each mode on the 2.0 layout,
from the sign-off's timing reports of run ``release_2_0_1`` (setup.rpt and
hold.rpt of each mode and corner, 5% OCV, extracted parasitics). Each mode
is shown at the corner where it is worst: setup at the slow corner and hold
at the fast corner in every mode. Delays and arrivals are in ps. Arrivals
count from the launching clock's edge at its port and include the clock
tree, so a path that starts at a register starts at its clock pin's
arrival.

=====  =====  ======  =============================  ===============================  ==============  =======
Mode   Check  Corner  Startpoint                     Endpoint                         Clocks          Slack
=====  =====  ======  =============================  ===============================  ==============  =======
gfc32  setup  SS      u_line_tx.u_pointers           u_line_tx.line_room              ck_a to ck_a    +94.8
                      .g_sync[4].u_read_gray
                      .data_out
gfc32  hold   FF      spare_u_rx_frame_sdfh_2        u_rx_frame.newest[109] (SI)      ck_a to ck_a    +11.0
gfc16  setup  SS      u_reg_port.held_address[4]     u_reg_port.read_raw[21]          reg_clk to      +214.8
                                                                                      ck_b
gfc16  hold   FF      spare_u_rx_frame_sdfh_2        u_rx_frame.newest[109] (SI)      ck_b to ck_b    +11.0
shift  setup  SS      core_rst_n (input)             u_clocking.u_release_line        input to        +597.3
                                                     .released (RESETN)               scan_clk
shift  hold   FF      cl0_rx_data[34] (input)        u_client_rx0.word_data[34]       scan_clk to     +6.9
                                                                                      scan_clk
=====  =====  ======  =============================  ===============================  ==============  =======

gfc32 setup, slow corner
------------------------

::

   u_line_tx...u_read_gray.data_out/CLK   SDFHx1 SL         314.0
   .../QN                                 SDFHx1 SL   64.3  378.3
   _055923_   XNOR2x2 R   74.7   452.9    _055933_   OR2x2 L     35.0   789.2
   _055926_   XOR2x2 R    55.9   508.8    _055937_   OR4x1 L     42.2   831.4
   _055927_   XOR2x2 L    43.9   552.8    _055941_   OA211x2 L   55.3   886.7
   _055928_   NOR2x1 R    22.5   575.3    _058587_   NOR2x1 R    35.2   921.8
   _055929_   FAx1 L      39.5   614.8    _058731_   FAx1 R      81.0  1002.8
   _055930_   FAx1 L      37.3   652.1    _058734_   INVx1 R     21.3  1024.0
   _055931_   FAx1 L      46.5   698.6    _058735_   AO21x1 R    35.5  1059.5
   _055932_   FAx1 L      55.5   754.2    _058737_   AO332x1 L   48.5  1108.0
   u_line_tx.line_room/D                  arrival 1108.1
   capture clock 1178.2, uncertainty -28.3, reconvergence +76.9,
   setup -24.0, required 1202.8, slack +94.8

The core's room count towards the line: the synchronized Gray read pointer
is decoded to binary (the XNOR and XOR stages), subtracted from the write
pointer (the full adders) and compared in one ck_a cycle, 794 ps of logic
in 18 cells. The logic depth limits it, not the clock, whose launch and
capture both sit on the same inverter branch.

gfc32 and gfc16 hold, fast corner
---------------------------------

::

   spare_u_rx_frame_sdfh_2/CLK   SDFHx1 R          160.0 (ck_a), 163.0 (ck_b)
   spare_u_rx_frame_sdfh_2/QN    SDFHx1 R   33.7   193.7
   u_rx_frame.newest[109]/SI                 0.1   193.8
   capture clock 212.7 through clockgate$_652 (ICGx5, 21.5 ps),
   uncertainty +8.0, reconvergence -44.9, hold +7.1, required 182.9,
   slack +11.0

The same path sets hold in both functional modes. A spare flop on an
ungated leaf drives the scan input of a flop behind a unit clock gate,
with no cell between them. Both hang below clkbuf_leaf_13, and past that
point the capture edge arrives 7.8 ps after the launch edge, most of it
the gate's. The 33.8 ps of clock-to-output less that skew, the 8 ps of
uncertainty and the 7.1 ps hold time leave 11.0 ps. It is a scan stitch,
so the skew between ungated and gated leaves limits it.

gfc16 setup, slow corner
------------------------

::

   u_reg_port.held_address[4]/CLK   SDFHx1 R            0.0
   .../QN                           SDFHx1 R   100.5  100.5
   rebuffer1337   INVx1 R     21.8   122.3    _050238_   OR2x4 R     93.3   410.0
   _050157_       AND4x1 R    44.5   166.8    _050451_   OA332x1 R   89.7   499.7
   _050158_       AND3x1 R    37.9   204.6    _050453_   OA211x2 R   65.7   565.4
   _050159_       INVx1 SL    29.0   233.6    _050455_   OA211x2 R   60.7   626.1
   _050233_       OR4x1 R     83.1   316.7    _050459_   AND4x1 R    37.6   663.7
                                              _050460_   OAI22x1 R   22.2   685.9
   u_reg_port.read_raw[21]/D        arrival 686.0
   max_delay 941.0, setup -40.3, required 900.7, slack +214.8

At 16GFC no ck_b path comes near this one: the worst is the register
port's read multiplexer, where the held address (reg_clk) selects the
counter or register word that read_raw (core clock) captures. It is a
crossing, bounded by set_max_delay of one ck_a period with clock latency
ignored, so the same path and slack appear in gfc32. The address decode
and the OR2x4 that fans out to 29 multiplexer inputs take most of it.

shift setup, slow corner
------------------------

::

   core_rst_n (in)                     4.7      4.7
   port_buffer4938   BUFx4 R    42.3    47.0    _057906_      AND2x2 R   40.7   264.5
   rebuffer1311      BUFx3 R    37.3    84.2    rebuffer1322  BUFx2 R    33.4   297.9
   load_slew4861     BUFx3 R    34.9   119.2    load_slew4862 BUFx2 L    27.9   325.8
   load_slew4851     BUFx2 L    28.8   148.0    load_slew4965 BUFx3 R    43.5   369.3
   load_slew4964     BUFx3 R    33.7   181.7
   rebuffer1308      BUFx8 R    42.1   223.8
   u_clocking.u_release_line.released/RESETN   arrival 373.4
   max_delay 941.0, recovery +29.7, required 970.7, slack +597.3

In shift every register path has a 10 ns period, so the worst setup is the
asynchronous core reset into the line domain's reset synchronizer, bounded
like every crossing by one ck_a period. Ten buffer and gate stages carry
the reset across the die. The bound limits it, with 597 ps to spare.

shift hold, fast corner
-----------------------

::

   input external delay 0 at the reference pin's clock   155.1
     (u_chain.dec_sense[3]/CLK, core tree)
   cl0_rx_data[34] (in)       0.4   155.5
   input4122   BUFx2 R       11.9   167.4
   hold6613    BUFx2 R       11.4   178.8
   hold6614    BUFx4 R       16.1   194.9
   u_client_rx0.word_data[34]/D   arrival 194.9
   capture clock 178.1 (five shift-balance BUFx2, fc tree), uncertainty
   +8.0, hold +2.0, required 188.0, slack +6.9

A client input with no minimum delay outside the block is timed from the
core register that the constraints take as scan_clk's reference, and is
captured on the fc tree, which arrives 23 ps later in shift. Two hold
buffers cover that difference with 6.9 ps to spare. The reference register
and the fc tree's shift balance limit it.

The sign-off's own session took u_chain.dec_sense[3] as the reference
register in shift at the fast corner. It times with 5% OCV and its own
extraction, and the mean arrival then lies nearest another register than
in the hand-off check, whose OpenSTA sessions apply no derate and pick
u_reg_port.rg_rdata[18]. Both sessions of that check pick the same pin, so
the hand-off files agree with the project's constraints, but an integrator
with another derate may see this port path move by a few ps.
