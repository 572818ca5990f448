Sign-off paths of the 1.25 GHz grade
====================================

The worst setup and hold paths of the grade in both modes, from the clean ``make signoff`` of
9fb720e, release 1.3 (run record "Release 1.3: clean make signoff"). The excerpts are taken from the
sign-off run's timing reports of level ``ivr_1g25``: ``timing/func/{SS,TT,FF}/setup.rpt`` and
``hold.rpt``, ``timing/shift/{SS,TT,FF}/setup.rpt`` and ``hold.rpt``, and the slack figures of
``report.json``. The release run (``signoff run --release``) wrote the same twelve timing reports
byte for byte and the same figures.

=====  =====  ======  ===========================================  =============================================  =========
mode   check  corner  start point                                  end point                                      slack
=====  =====  ======  ===========================================  =============================================  =========
func   setup  SS      ``u_regs.u_apb.committed[39]$_SDFFE_PP0P_``  ``scan_out[0]``                                +9.5 ps
func   hold   FF      ``u_cache.luma_addr[9]$_DFFE_PP_``           ``u_cache.g_luma[1].u_bank.u_ram/addr_in[1]``  +5.6 ps
shift  setup  SS      ``u_regs.u_apb.transfer[128]$_DFFE_PP_``     ``u_regs.u_core.active[128]$_SDFFE_PP0P_/D``   +590.6 ps
shift  hold   FF      ``u_cache.luma_addr[9]$_DFFE_PP_``           ``u_cache.g_luma[1].u_bank.u_ram/addr_in[1]``  +5.6 ps
=====  =====  ======  ===========================================  =============================================  =========

The other corners are looser: setup +120.8 ps (TT) and +171.0 ps (FF) in ``func``, +663.9 ps and
+701.2 ps in ``shift``, and hold +25.0 ps (SS) and +16.8 ps (TT) in both modes.

Functional setup
----------------

The worst setup path is the scan output of chain 0 in the functional mode, timed under the
crossing bound of 800 ps less the 440 ps output delay. It starts at an ``apb_clk`` register, the
last flop of chain 0, so the launch counts from its clock pin without the tree.

.. code-block:: text

   Startpoint: u_regs.u_apb.committed[39]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by apb_clk)
   Endpoint: scan_out[0] (output port clocked by core_clk)
   Path Group: path delay
                                0.0000 ^ u_regs.u_apb.committed[39]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
        1.4933  0.0407  0.0922  0.0922 v .../QN (SDFHx1_ASAP7_75t_R)
        0.6053  0.0106  0.0304  0.1226 v scan_out_buffer_0/Y (BUFx2_ASAP7_75t_L)
        0.4867  0.0095  0.0257  0.1483 v load_slew132272/Y (BUFx3_ASAP7_75t_R)
        0.5038  0.0148  0.0296  0.1778 v hold_branch_eco_0140769/Y (HB1xp67_ASAP7_75t_R)
        ...     four more HB1xp67 hold cells                    0.3047
       10.3163  0.0351  0.0446  0.3493 v port_buffer_701140761/Y (BUFx4f_ASAP7_75t_R)
                0.0353  0.0013  0.3505 v scan_out[0] (out)
                                0.8000   max_delay
                               -0.4400   output external delay
                                0.3600   data required time
                                0.0095   slack (MET)

The five hold cells, 156 ps of the 350.5 ps, are those that the routed repair placed for the shift
mode, in which the same pin is timed against the mean ``core_clk`` arrival. The worst register endpoint of
``core_clk`` follows at +20.1 ps: the input ``res_tready``, whose 320 ps input delay counts from the
clock of its reference register (260.9 ps through ``clockgate$_97``), through its port buffer, two
slew buffers and six gates (``AND3x2``, ``AND2x2``, ``AO221x1``, ``OA33x2``, ``OA211x2``, ``AO32x1``)
into ``u_resid.u_store.cur_tready$_SDFF_PP0_/D`` at 949.2 ps, against a capture clock of 1018.0 ps
less 27 ps of uncertainty and 21.8 ps of setup (969.2 ps).

Shift setup
-----------

At 10 ns every register path has about 9.9 ns to spare, so the worst path in ``shift`` is a
configuration crossing under its 800 ps bound, from an ``apb_clk`` transfer register into the core
copy, again counted from the launching clock pin.

.. code-block:: text

   Startpoint: u_regs.u_apb.transfer[128]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by apb_clk)
   Endpoint: u_regs.u_core.active[128]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: path delay
                                0.0000 ^ u_regs.u_apb.transfer[128]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        1.7440  0.0439  0.0945  0.0945 v .../QN (SDFHx1_ASAP7_75t_R)
        5.8447  0.0390  0.0553  0.1498 v load_slew127779/Y (BUFx2_ASAP7_75t_R)
        0.7363  0.0252  0.0264  0.1762 ^ _079893_/Y (NOR2x1_ASAP7_75t_R)
                0.0252  0.0001  0.1763 ^ u_regs.u_core.active[128]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                0.8000   max_delay
                               -0.0331   library setup time
                                0.7669   data required time
                                0.5906   slack (MET)

Hold in both modes
------------------

The worst hold path is the same in both modes: the luma address register into the address pin of
bank 1, at FF. The shift mode's ``hold.rpt`` is byte for byte the functional one at all three
corners. Both runs time the scan inputs, and the five worst paths of each group are the same. The
next path, ``u_xbar.lwin_data[88]$_DFFE_PP_`` into the scan input of
``u_cache.luma_capture[6]$_SDFF_PP0_``, has +6.1 ps in both.

.. code-block:: text

   Startpoint: u_cache.luma_addr[9]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_cache.g_luma[1].u_bank.u_ram (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min
        4.1342  0.0090  0.0134  0.1498 ^ clockgate$_191/GCLK (ICGx4_ASAP7_75t_SL)
                0.0090  0.0003  0.1502 ^ u_cache.luma_addr[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        2.0819  0.0216  0.0395  0.1897 ^ .../QN (SDFHx1_ASAP7_75t_R)
        2.6729  0.0180  0.0105  0.2001 v _064718_/Y (INVx1_ASAP7_75t_L)
        7.6656  0.0188  0.0202  0.2203 v load_slew130290/Y (BUFx3_ASAP7_75t_R)
                0.0176  0.0045  0.2248 v u_cache.g_luma[1].u_bank.u_ram/addr_in[1] (fakeram_256x64)
       25.2191  0.0167  0.0176  0.1696 ^ clkbuf_leaf_128_core_clk/Y (BUFx16f_ASAP7_75t_SL)
                0.0134  0.0024  0.1720 ^ u_cache.g_luma[1].u_bank.u_ram/clk (fakeram_256x64)
                                0.0100   clock uncertainty
                               -0.0127   clock reconvergence pessimism
                                0.0500   library hold time
                                0.2192   data required time
                                0.0056   slack (MET)

The launch clock passes a clock gate and reaches the address register at 150.2 ps, 21.8 ps before
the bank's own clock pin (172.0 ps). The macro's 50 ps hold time and the 10 ps uncertainty leave the
74.6 ps of clock-to-output, inverter and slew buffer 5.6 ps of margin.
