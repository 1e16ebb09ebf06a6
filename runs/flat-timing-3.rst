Flat timing of both levels (make-signoff-7)
===========================================

``make flat-timing`` links the routed top's netlist with the routed slice's netlist in each of the
eight slice instances, reads the top's SPEF and each slice copy's SPEF under its instance path, and
times the top's constraints with propagated clocks, one session for each mode and corner. These are
the summaries and the worst paths of run make-signoff-7 (commit ``fbed81c``), for the frozen design
(``build/own_checks/flat_timing``) and the ECO'd design (``build/own_checks_eco/flat_timing``), cut
from ``setup_func_SS.rpt`` and ``hold_func_FF.rpt`` there. The TT line comes from the same target
run on that build after make had ended (``FLAT_CORNERS=TT FLAT_MODES=func``, frozen design only).

::

  frozen
  pass  flat func SS  setup wns 36.5 ps tns 0.0 ps  hold wns 33.4 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat shift SS  setup wns 4465.2 ps tns 0.0 ps  hold wns 33.4 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat func TT  setup wns 145.1 ps tns 0.0 ps  hold wns 21.0 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat func FF  setup wns 198.1 ps tns 0.0 ps  hold wns 12.2 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat shift FF  setup wns 4679.1 ps tns 0.0 ps  hold wns 12.2 ps tns 0.0 ps  0 lines of unconstrained endpoints
  ECO'd
  pass  flat func SS  setup wns 10.3 ps tns 0.0 ps  hold wns 33.8 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat shift SS  setup wns 4465.2 ps tns 0.0 ps  hold wns 33.8 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat func FF  setup wns 197.7 ps tns 0.0 ps  hold wns 12.2 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat shift FF  setup wns 4679.1 ps tns 0.0 ps  hold wns 12.2 ps tns 0.0 ps  0 lines of unconstrained endpoints

Frozen design, worst setup at SS: a port path. ``out_ready`` arrives 450 ps after the mean clock
arrival at the port registers, and ends on the output FIFO's clock gate, whose clock pin is early
in the tree (529.8 ps against 780.4 ps)::

  Startpoint: out_ready (input port clocked by clk)
  Endpoint: u_output_fifo.u_head_clock_gate.u_icg
            (rising clock gating-check end-point clocked by clk)
     0.0    0.0   clock clk (rise edge)
   780.4  780.4   clock network delay (propagated)
   450.0 1230.4 ^ input external delay
    26.6 1257.0 ^ out_ready (in)
    32.8 1289.8 ^ rebuffer461/Y (BUFx3_ASAP7_75t_SL)
    20.6 1310.4 ^ hold24681/Y (BUFx2_ASAP7_75t_SL)
    19.0 1329.4 ^ hold24682/Y (BUFx2_ASAP7_75t_SL)
    15.9 1345.3 ^ hold20360/Y (BUFx3_ASAP7_75t_SL)
    15.6 1360.9 ^ hold20361/Y (BUFx3_ASAP7_75t_SL)
    16.1 1377.0 ^ rebuffer16589/Y (BUFx6f_ASAP7_75t_SL)
    11.9 1388.9 v remap23941/Y (OAI21x1_ASAP7_75t_SL)
    31.5 1420.4 ^ remap23942/Y (NAND2x2_ASAP7_75t_SL)
     2.3 1422.6 ^ u_output_fifo.u_head_clock_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
  1000.0 1000.0   clock clk (rise edge)
   529.8 1529.8   clock network delay (propagated)
   -30.0 1499.8   clock uncertainty
     0.0 1499.8   clock reconvergence pessimism
         1499.8 ^ u_output_fifo.u_head_clock_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)
   -40.7 1459.1   library setup time
           36.5   slack (MET)

ECO'd design, worst setup at SS: inside a slice, from a queue count through the serve decision and
the parity gate ``eco_parity_87`` to another queue count. The ECO'd slice's own sign-off run gives
+25.8 ps as its worst setup at SS; flat timing counts the slice's clock tree under the top's, with
5% OCV on the longer uncommon part, and gives +10.3 ps::

  Startpoint: u_slice3/u_queue_state.queued[33][4]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_slice3/u_queue_state.queued[16][5]$_SDFF_PP0_
            (rising edge-triggered flip-flop clocked by clk)
     0.0    0.0   clock clk (rise edge)
   771.6  771.6   clock network delay (propagated)
     0.0  771.6 ^ u_slice3/u_queue_state.queued[33][4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   136.5  908.1 v u_slice3/u_queue_state.queued[33][4]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    39.7  947.8 v u_slice3/_32508_/Y (AND4x1_ASAP7_75t_L)
    24.3  972.1 v u_slice3/_32509_/Y (AND3x1_ASAP7_75t_SL)
    30.9 1003.0 ^ u_slice3/_32510_/Y (INVx1_ASAP7_75t_SL)
    44.3 1047.3 ^ u_slice3/_32511_/Y (AND2x2_ASAP7_75t_L)
    17.9 1065.2 v u_slice3/remap13891/Y (OAI22x1_ASAP7_75t_L)
    35.6 1100.8 v u_slice3/_32517_/Y (OR4x1_ASAP7_75t_SL)
    14.3 1115.1 ^ u_slice3/_32518_/Y (INVx1_ASAP7_75t_SL)
    24.5 1139.7 ^ u_slice3/remap7084/Y (AND3x1_ASAP7_75t_SL)
    34.8 1174.5 ^ u_slice3/remap7085/Y (AND3x2_ASAP7_75t_SL)
    12.2 1186.7 v u_slice3/rebuffer6904/Y (INVx3_ASAP7_75t_SL)
    27.4 1214.2 ^ u_slice3/_32619_/Y (INVx1_ASAP7_75t_SL)
    15.0 1229.1 v u_slice3/_33055_/Y (OAI21x1_ASAP7_75t_SL)
    50.4 1279.5 v u_slice3/eco_parity_87/Y (AO322x2_ASAP7_75t_SL)
    20.1 1299.6 ^ u_slice3/_33058_/Y (INVx2_ASAP7_75t_SL)
    55.8 1355.5 ^ u_slice3/_34441_/Y (AO33x2_ASAP7_75t_SL)
    52.4 1407.8 ^ u_slice3/remap5286/Y (AND3x2_ASAP7_75t_L)
    12.5 1420.3 v u_slice3/rebuffer3087/Y (INVx1_ASAP7_75t_SL)
    50.2 1470.5 v u_slice3/_45646_/Y (OR2x2_ASAP7_75t_L)
    39.7 1510.3 v u_slice3/remap5348/Y (OA21x2_ASAP7_75t_R)
    30.8 1541.0 v u_slice3/remap5349/Y (AO21x1_ASAP7_75t_L)
    25.7 1566.8 ^ u_slice3/_45653_/CON (FAx1_ASAP7_75t_L)
    15.7 1582.5 v u_slice3/_45655_/Y (INVx1_ASAP7_75t_SL)
    33.1 1615.6 ^ u_slice3/_45656_/CON (FAx1_ASAP7_75t_L)
    20.9 1636.4 v u_slice3/_45658_/Y (INVx1_ASAP7_75t_R)
    47.6 1684.0 v u_slice3/_45661_/Y (AO33x2_ASAP7_75t_L)
     0.0 1684.0 v u_slice3/u_queue_state.queued[16][5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
  1000.0 1000.0   clock clk (rise edge)
   668.2 1668.2   clock network delay (propagated)
   -30.0 1638.2   clock uncertainty
    73.6 1711.9   clock reconvergence pessimism
         1711.9 ^ u_slice3/u_queue_state.queued[16][5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   -17.5 1694.4   library setup time
           10.3   slack (MET)

Frozen design, worst hold at FF: a column register of the ingress, one inverter and a hold buffer
from the west register that feeds it (the ECO'd design's worst hold at FF is +12.2 ps too, on
``out_desc[43]`` to its port)::

  Startpoint: u_ingress.west_data[36]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_ingress.g_column[0].data[36]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
     0.0    0.0   clock clk (rise edge)
   418.1  418.1   clock network delay (propagated)
     0.0  418.1 ^ u_ingress.west_data[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    38.2  456.3 ^ u_ingress.west_data[36]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     8.0  464.3 v _29829_/Y (INVx1_ASAP7_75t_R)
    13.4  477.7 v hold20786/Y (BUFx4_ASAP7_75t_SL)
     0.1  477.8 v u_ingress.g_column[0].data[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     0.0    0.0   clock clk (rise edge)
   488.4  488.4   clock network delay (propagated)
    10.0  498.4   clock uncertainty
   -39.1  459.3   clock reconvergence pessimism
          459.3 ^ u_ingress.g_column[0].data[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     6.3  465.6   library hold time
           12.2   slack (MET)
