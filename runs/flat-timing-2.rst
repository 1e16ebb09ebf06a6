Flat timing of both levels (make-signoff-2)
===========================================

``make flat-timing`` links the routed top's netlist with the routed slice's netlist in each of the
eight slice instances, reads the top's SPEF and each slice copy's SPEF under its instance path, and
times the top's constraints with propagated clocks, one session for each mode and corner. These are
the summaries and the worst paths of run make-signoff-2 (commit ``ab09171``); the full reports are
``setup_MODE_CORNER.rpt``, ``hold_MODE_CORNER.rpt`` and ``boundary_*.rpt`` under
``build/own_checks/flat_timing``.

::

  pass  flat func SS  setup wns 34.1 ps tns 0.0 ps  hold wns 25.9 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat shift SS  setup wns 4637.8 ps tns 0.0 ps  hold wns 25.9 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat func FF  setup wns 211.8 ps tns 0.0 ps  hold wns 12.1 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat shift FF  setup wns 4764.0 ps tns 0.0 ps  hold wns 12.1 ps tns 0.0 ps  0 lines of unconstrained endpoints

The worst setup path at SS is a port path. ``out_ready`` arrives 450 ps after the mean clock
arrival at the port registers (779.4 ps on the reference register), and the output FIFO's state
register that it ends on is clocked at 670.3 ps, early in the tree::

   Delay   Time   Description
  -------------------------------------------------------
     0.0    0.0   clock clk (rise edge)
   779.4  779.4   clock network delay (propagated)
   450.0 1229.4 v input external delay
     4.8 1234.2 v out_ready (in)
    21.8 1256.0 v rebuffer16263/Y (BUFx6f_ASAP7_75t_SL)
    29.5 1285.5 v rebuffer463/Y (BUFx3_ASAP7_75t_SL)
    41.2 1326.8 v hold23850/Y (BUFx4_ASAP7_75t_R)
    10.6 1337.3 ^ _29737_/Y (NOR2x1_ASAP7_75t_SL)
    17.4 1354.7 ^ hold20820/Y (BUFx2_ASAP7_75t_SL)
    15.9 1370.7 ^ hold20821/Y (BUFx2_ASAP7_75t_SL)
    18.3 1389.0 ^ rebuffer16321/Y (BUFx3_ASAP7_75t_SL)
    16.0 1405.0 v _29745_/Y (NOR2x2_ASAP7_75t_L)
    26.9 1432.0 ^ _31503_/Y (INVx1_ASAP7_75t_L)
    28.2 1460.2 ^ _36398_/Y (AND2x2_ASAP7_75t_SL)
    15.8 1476.0 v _36399_/Y (INVx1_ASAP7_75t_SL)
    41.6 1517.6 v _36411_/Y (AO32x1_ASAP7_75t_L)
    40.3 1557.8 ^ _36412_/Y (XOR2x2_ASAP7_75t_L)
    24.9 1582.8 ^ _36413_/Y (AO32x1_ASAP7_75t_SL)
     0.1 1582.8 ^ u_output_fifo.stored[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
         1582.8   data arrival time
  
  1000.0 1000.0   clock clk (rise edge)
   670.3 1670.3   clock network delay (propagated)
   -30.0 1640.3   clock uncertainty
     0.0 1640.3   clock reconvergence pessimism
         1640.3 ^ u_output_fifo.stored[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   -23.4 1616.9   library setup time
         1616.9   data required time
  -------------------------------------------------------
         1616.9   data required time
         -1582.8   data arrival time
  -------------------------------------------------------
           34.1   slack (MET)
  
  

The worst hold path at FF is a scan hop inside the output FIFO, with the 12 ps that the routed ECO
stage repairs to::

  Startpoint: u_output_fifo.g_entry[3].word[456]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_output_fifo.out_data[474]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: min
  
   Delay   Time   Description
  -------------------------------------------------------
     0.0    0.0   clock clk (rise edge)
   413.5  413.5   clock network delay (propagated)
     0.0  413.5 ^ u_output_fifo.g_entry[3].word[456]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    39.0  452.5 v u_output_fifo.g_entry[3].word[456]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    14.9  467.3 v hold21022/Y (BUFx4_ASAP7_75t_SL)
     0.0  467.4 v u_output_fifo.out_data[474]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
          467.4   data arrival time
  
     0.0    0.0   clock clk (rise edge)
   479.7  479.7   clock network delay (propagated)
    10.0  489.7   clock uncertainty
   -44.2  445.5   clock reconvergence pessimism
          445.5 ^ u_output_fifo.out_data[474]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     9.7  455.2   library hold time
          455.2   data required time
  -------------------------------------------------------
          455.2   data required time
         -467.4   data arrival time
  -------------------------------------------------------
           12.1   slack (MET)

ECO'd layouts
-------------

The same check on the ECO'd slice of run E2 inside the ECO'd top of the trial in eco-signoff-1.rst
(not yet a ``make signoff`` run) passes too. Setup at SS falls to the ECO'd slice's own margin on its
queue counts, and hold at FF to +5.7 ps::

  pass  flat func SS  setup wns 10.3 ps tns 0.0 ps  hold wns 25.9 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat shift SS  setup wns 4636.9 ps tns 0.0 ps  hold wns 25.9 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat func FF  setup wns 212.1 ps tns 0.0 ps  hold wns 5.7 ps tns 0.0 ps  0 lines of unconstrained endpoints
  pass  flat shift FF  setup wns 4764.0 ps tns 0.0 ps  hold wns 5.7 ps tns 0.0 ps  0 lines of unconstrained endpoints
