Worst paths of the sign-off run on rel-2, one per mode and check
================================================================

Written by ``flow/path_excerpts.py`` from the sign-off run's timing reports (timing/MODE/CORNER/setup.rpt
and hold.rpt): each worst path whole, clock and data, cell by cell. Times are in ns, capacitance in fF.
Setup is read at SS, hold at FF and SS, with extracted parasitics.

func SS setup: worst 15.7 ps
----------------------------

.. code-block:: text

   Startpoint: u_axi_front.wr_slot[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_queue_state.g_queue[44].u_count_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.1088    0.0935    0.0602    0.0602 ^ clk (in)
        2    6.4486    0.0215    0.0501    0.1103 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.3867    0.0174    0.0351    0.1454 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    8.6229    0.0234    0.0338    0.1792 ^ clkbuf_2_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        3    7.1911    0.0201    0.0379    0.2172 ^ clkbuf_3_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.3677    0.0108    0.0271    0.2443 ^ delaybuf_76_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2561    0.0106    0.0235    0.2677 ^ delaybuf_77_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3166    0.0107    0.0234    0.2911 ^ delaybuf_78_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3065    0.0106    0.0234    0.3146 ^ delaybuf_79_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3227    0.0107    0.0235    0.3381 ^ delaybuf_80_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3464    0.0107    0.0235    0.3616 ^ delaybuf_81_clk/Y (BUFx12_ASAP7_75t_L)
        2    3.7883    0.0129    0.0250    0.3866 ^ delaybuf_82_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.5193    0.0148    0.0271    0.4137 ^ clkbuf_leaf_62_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2923    0.0238    0.0281    0.4418 ^ u_axi_front.u_lane_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        4   10.4707    0.0211    0.0326    0.4744 ^ clkbuf_0_u_axi_front.lane_gclk/Y (BUFx12_ASAP7_75t_L)
       14   11.1501    0.0224    0.0337    0.5080 ^ clkbuf_2_3__f_u_axi_front.lane_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0248    0.0039    0.5119 ^ u_axi_front.wr_slot[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
        2    3.1781    0.0213    0.0472    0.5591 v u_axi_front.wr_slot[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        2   17.4622    0.0181    0.0290    0.5881 v rebuffer20810/Y (BUFx24_ASAP7_75t_SL)
        5    8.8347    0.0254    0.0439    0.6321 v place12237/Y (BUFx4f_ASAP7_75t_SL)
       69   79.8978    0.0438    0.0296    0.6617 v place12232/Y (BUFx12f_ASAP7_75t_SL)
        1    0.7100    0.0265    0.1784    0.8401 v _054274_/Y (OA211x2_ASAP7_75t_R)
        1    0.6369    0.0208    0.0492    0.8893 v _054275_/Y (OR3x1_ASAP7_75t_R)
        1    0.5423    0.0136    0.0282    0.9175 v _054276_/Y (AND3x1_ASAP7_75t_R)
        1    5.5360    0.0706    0.0757    0.9933 v _054295_/Y (OR3x1_ASAP7_75t_R)
        1    0.5537    0.0129    0.0442    1.0374 v _054296_/Y (AND3x1_ASAP7_75t_R)
        1    0.6889    0.0185    0.0469    1.0843 v _054297_/Y (OR3x1_ASAP7_75t_R)
        1    3.0397    0.0277    0.0268    1.1111 v _054298_/Y (AND3x1_ASAP7_75t_SL)
        1    0.7257    0.0402    0.0171    1.1282 ^ _054299_/Y (AOI221x1_ASAP7_75t_SL)
        2    3.0237    0.0267    0.0350    1.1633 ^ _054577_/Y (OA211x2_ASAP7_75t_SL)
        9   31.4242    0.0363    0.0257    1.1890 ^ place8803/Y (BUFx12f_ASAP7_75t_SL)
        6    6.0071    0.0433    0.0444    1.2334 ^ _056115_/Y (AND3x2_ASAP7_75t_SL)
       11   18.4419    0.0404    0.0281    1.2615 ^ place8767/Y (BUFx6f_ASAP7_75t_SL)
        2    1.3310    0.0226    0.0452    1.3067 ^ _056119_/Y (AND3x4_ASAP7_75t_SL)
        1    0.9471    0.0105    0.0197    1.3263 ^ place8735/Y (BUFx2_ASAP7_75t_SL)
        2   18.4061    0.1119    0.0629    1.3892 ^ _056165_/Y (AO221x2_ASAP7_75t_SL)
                       0.1258    0.0217    1.4109 ^ u_queue_state.g_queue[44].u_count_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                                           1.4109   data arrival time
   
                                 1.1760    1.1760   clock clk (rise edge)
                                 0.0000    1.1760   clock source latency
        2   20.5238    0.0911    0.0531    1.2291 ^ clk (in)
        2    6.0503    0.0210    0.0447    1.2738 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.1988    0.0171    0.0310    1.3049 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    9.7381    0.0252    0.0313    1.3362 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.2740    0.0109    0.0266    1.3628 ^ delaybuf_29_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5719    0.0109    0.0215    1.3843 ^ delaybuf_30_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3838    0.0107    0.0215    1.4058 ^ delaybuf_31_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5210    0.0109    0.0215    1.4273 ^ delaybuf_32_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4123    0.0107    0.0214    1.4487 ^ delaybuf_33_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.1044    0.0104    0.0212    1.4699 ^ delaybuf_34_clk/Y (BUFx12_ASAP7_75t_L)
        6   11.3479    0.0269    0.0286    1.4986 ^ clkbuf_3_6_0_clk/Y (BUFx8_ASAP7_75t_L)
        4    6.3250    0.0159    0.0320    1.5306 ^ clkbuf_leaf_43_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0161    0.0006    1.5312 ^ u_queue_state.g_queue[44].u_count_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                                -0.0350    1.4962   clock uncertainty
                                 0.0125    1.5087   clock reconvergence pessimism
                                -0.0820    1.4266   library setup time
                                           1.4266   data required time
   -------------------------------------------------------------------------------------
                                           1.4266   data required time
                                          -1.4109   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0157   slack (MET)

func FF hold: worst 3.5 ps
--------------------------

.. code-block:: text

   Startpoint: u_axi_front.g_hold[1].data[178]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_packet_store.g_bank[0].g_slice[6].u_collar.g_one_port.g_store.u_ram.u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   20.9986    0.0350    0.0353    0.0353 ^ clk (in)
        2    6.3653    0.0120    0.0247    0.0599 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.2899    0.0092    0.0193    0.0792 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    8.5262    0.0122    0.0176    0.0968 ^ clkbuf_2_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        3    6.8943    0.0103    0.0206    0.1174 ^ clkbuf_3_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    9.6828    0.0080    0.0125    0.1300 ^ wire13392/Y (BUFx16f_ASAP7_75t_SL)
        3   12.8456    0.0119    0.0201    0.1500 ^ clkbuf_leaf_54_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3291    0.0109    0.0196    0.1696 ^ u_axi_front.g_hold[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.0303    0.0109    0.0175    0.1871 ^ clkbuf_0_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
        2   10.0562    0.0134    0.0202    0.2074 ^ clkbuf_1_1_0_u_axi_front.g_hold[1].hold_gclk/Y (BUFx8_ASAP7_75t_L)
        9   29.0231    0.0210    0.0211    0.2285 ^ clkbuf_2_2__f_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_L)
       11    7.1846    0.0094    0.0208    0.2493 ^ clkbuf_leaf_20_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0096    0.0006    0.2499 ^ u_axi_front.g_hold[1].data[178]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        5   11.1779    0.0694    0.0528    0.3027 ^ u_axi_front.g_hold[1].data[178]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    4.6343    0.0206    0.0206    0.3233 v _065198_/Y (OAI21x1_ASAP7_75t_R)
        1    6.6527    0.0391    0.0329    0.3562 v _065199_/Y (AO21x1_ASAP7_75t_R)
                       0.0298    0.0027    0.3590 v u_packet_store.g_bank[0].g_slice[6].u_collar.g_one_port.g_store.u_ram.u_macro/wd_in[50] (fakeram_256x64)
                                           0.3590   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.5689    0.0359    0.0400    0.0400 ^ clk (in)
        2    6.7546    0.0123    0.0275    0.0674 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.7697    0.0096    0.0219    0.0894 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    9.0059    0.0126    0.0199    0.1093 ^ clkbuf_2_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        3    8.4006    0.0117    0.0237    0.1329 ^ clkbuf_3_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   10.2530    0.0083    0.0144    0.1473 ^ wire13392/Y (BUFx16f_ASAP7_75t_SL)
        1    4.6223    0.0077    0.0197    0.1670 ^ delaybuf_70_clk/Y (BUFx12_ASAP7_75t_L)
        1    4.4798    0.0075    0.0168    0.1838 ^ delaybuf_71_clk/Y (BUFx12_ASAP7_75t_L)
        1    3.8890    0.0073    0.0163    0.2000 ^ delaybuf_72_clk/Y (BUFx12_ASAP7_75t_L)
        2   25.8944    0.0169    0.0190    0.2190 ^ delaybuf_73_clk/Y (BUFx12_ASAP7_75t_L)
        3    9.1989    0.0116    0.0377    0.2567 ^ clkbuf_leaf_52_clk/Y (BUFx12_ASAP7_75t_L)
        3   13.2855    0.0131    0.0180    0.2747 ^ delaybuf_60_clk/Y (BUFx12_ASAP7_75t_L)
        1   25.4588    0.0449    0.0367    0.3114 ^ u_packet_store.g_bank[0].g_slice[6].u_collar.g_one_port.g_store.u_ram.u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
                       0.0342    0.0034    0.3148 ^ u_packet_store.g_bank[0].g_slice[6].u_collar.g_one_port.g_store.u_ram.u_macro/clk (fakeram_256x64)
                                 0.0080    0.3228   clock uncertainty
                                -0.0173    0.3055   clock reconvergence pessimism
                                 0.0500    0.3555   library hold time
                                           0.3555   data required time
   -------------------------------------------------------------------------------------
                                           0.3555   data required time
                                          -0.3590   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0035   slack (MET)

func SS hold: worst 28.2 ps
---------------------------

.. code-block:: text

   Startpoint: u_dispatch.hold_entry[57]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dispatch.hold_entry[60]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   20.5238    0.0911    0.0531    0.0531 ^ clk (in)
        2    6.0503    0.0210    0.0447    0.0978 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.1988    0.0171    0.0310    0.1289 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    9.7381    0.0252    0.0313    0.1602 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   15.9442    0.0348    0.0393    0.1994 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.0243    0.0141    0.0364    0.2358 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    0.9937    0.0195    0.0230    0.2587 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    9.6916    0.0197    0.0280    0.2868 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    7.7098    0.0218    0.0303    0.3171 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       13   29.6227    0.0585    0.0368    0.3538 ^ clkbuf_2_1_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       13    7.3703    0.0208    0.0674    0.4213 ^ clkbuf_leaf_9_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0211    0.0012    0.4225 ^ u_dispatch.hold_entry[57]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.1878    0.0288    0.0574    0.4798 v u_dispatch.hold_entry[57]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0288    0.0001    0.4799 v u_dispatch.hold_entry[60]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.4799   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.1088    0.0935    0.0602    0.0602 ^ clk (in)
        2    6.4486    0.0215    0.0501    0.1103 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.6905    0.0180    0.0352    0.1455 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   10.2298    0.0261    0.0354    0.1810 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   18.7552    0.0394    0.0457    0.2267 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    5.0154    0.0153    0.0425    0.2692 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2862    0.0237    0.0281    0.2973 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2   10.0899    0.0204    0.0325    0.3298 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    8.1082    0.0226    0.0340    0.3639 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       11   51.9981    0.0926    0.0570    0.4209 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       12    8.8581    0.0223    0.0609    0.4818 ^ clkbuf_leaf_10_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0225    0.0013    0.4830 ^ u_dispatch.hold_entry[60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.4910   clock uncertainty
                                -0.0468    0.4442   clock reconvergence pessimism
                                 0.0075    0.4517   library hold time
                                           0.4517   data required time
   -------------------------------------------------------------------------------------
                                           0.4517   data required time
                                          -0.4799   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0282   slack (MET)

bist SS setup: worst 21.6 ps
----------------------------

.. code-block:: text

   Startpoint: u_apb_regs.c_addr[6]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_queue_state.quota_back[23]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.1088    0.0935    0.0602    0.0602 ^ clk (in)
        2    6.4486    0.0215    0.0501    0.1103 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.3867    0.0174    0.0351    0.1454 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    2.0614    0.0114    0.0272    0.1726 ^ delaybuf_93_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8525    0.0112    0.0243    0.1969 ^ delaybuf_94_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9863    0.0113    0.0243    0.2212 ^ delaybuf_95_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8308    0.0112    0.0243    0.2455 ^ delaybuf_96_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7028    0.0110    0.0241    0.2696 ^ delaybuf_97_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.6655    0.0234    0.0297    0.2993 ^ clkbuf_2_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        3   21.8013    0.0447    0.0451    0.3444 ^ clkbuf_3_2_0_clk/Y (BUFx8_ASAP7_75t_L)
        8   28.8539    0.0429    0.0491    0.3935 ^ delaybuf_58_clk/Y (BUFx12_ASAP7_75t_L)
        5   12.3632    0.0239    0.0597    0.4532 ^ clkbuf_leaf_9_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3240    0.0245    0.0321    0.4854 ^ u_apb_regs.u_capture_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        4    6.0731    0.0156    0.0307    0.5160 ^ clkbuf_0_u_apb_regs.c_gclk/Y (BUFx12_ASAP7_75t_L)
       11    9.5875    0.0193    0.0306    0.5467 ^ clkbuf_2_2__f_u_apb_regs.c_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0195    0.0011    0.5478 ^ u_apb_regs.c_addr[6]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_SL)
        5   12.2368    0.0817    0.0826    0.6304 ^ u_apb_regs.c_addr[6]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)
        3    3.3623    0.0274    0.0501    0.6805 ^ place12801/Y (BUFx2_ASAP7_75t_L)
        2    1.9140    0.0314    0.0387    0.7192 ^ _068461_/Y (AND3x1_ASAP7_75t_L)
        1    1.7411    0.0337    0.0148    0.7340 v _068469_/Y (AOI21x1_ASAP7_75t_SL)
        9   17.5552    0.0352    0.0313    0.7652 v place11117/Y (BUFx6f_ASAP7_75t_L)
       22   24.0761    0.0471    0.0698    0.8351 v place11116/Y (BUFx6f_ASAP7_75t_L)
        2    5.1743    0.0490    0.0657    0.9007 v _068625_/Y (AO221x1_ASAP7_75t_SL)
       14   22.4177    0.1136    0.0612    0.9619 v place10709/Y (BUFx2_ASAP7_75t_L)
        1    0.6472    0.0204    0.1083    1.0702 v _069671_/Y (OA222x2_ASAP7_75t_R)
        1    0.7213    0.0105    0.0181    1.0883 v _069675_/Y (AND4x1_ASAP7_75t_SL)
        1    1.0676    0.0126    0.0185    1.1068 v _069676_/Y (AND4x1_ASAP7_75t_SL)
        3    5.9914    0.0501    0.0358    1.1427 v _069677_/Y (AND4x1_ASAP7_75t_SL)
        2    1.5852    0.0188    0.0522    1.1948 v _069678_/Y (OR2x2_ASAP7_75t_R)
        1    0.7520    0.0156    0.0263    1.2212 v _069679_/Y (MAJx2_ASAP7_75t_SL)
        2    1.5669    0.0207    0.0397    1.2609 v _069680_/Y (OA211x2_ASAP7_75t_SL)
        1    1.0221    0.0182    0.0403    1.3012 v _069685_/Y (AO32x1_ASAP7_75t_L)
        3    4.1499    0.0377    0.0343    1.3355 v _069686_/Y (AO21x1_ASAP7_75t_SL)
        2    1.8143    0.0215    0.0421    1.3776 v _069689_/Y (OA211x2_ASAP7_75t_SL)
        2    2.2175    0.0230    0.0363    1.4139 v _069756_/Y (OA211x2_ASAP7_75t_SL)
        3    3.4402    0.0235    0.0290    1.4428 v _069796_/Y (OA31x2_ASAP7_75t_SL)
        1    0.9224    0.0163    0.0284    1.4712 v _069797_/Y (MAJx2_ASAP7_75t_SL)
        1    0.7212    0.0131    0.0280    1.4993 ^ _069798_/Y (XNOR2x2_ASAP7_75t_SL)
        1    0.9516    0.0205    0.0236    1.5228 ^ _069799_/Y (AND3x1_ASAP7_75t_SL)
        1    1.1557    0.0808    0.0175    1.5403 v _069800_/Y (AOI221x1_ASAP7_75t_SL)
        1    0.8755    0.0145    0.0389    1.5791 ^ _069801_/Y (XNOR2x2_ASAP7_75t_SL)
                       0.0145    0.0001    1.5792 ^ u_queue_state.quota_back[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.5792   data arrival time
   
                                 1.1760    1.1760   clock clk (rise edge)
                                 0.0000    1.1760   clock source latency
        2   20.5238    0.0911    0.0531    1.2291 ^ clk (in)
        2    6.0503    0.0210    0.0447    1.2738 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.1988    0.0171    0.0310    1.3049 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.8089    0.0112    0.0244    1.3292 ^ delaybuf_43_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8302    0.0112    0.0219    1.3511 ^ delaybuf_44_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8290    0.0112    0.0219    1.3730 ^ delaybuf_45_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7197    0.0111    0.0218    1.3949 ^ delaybuf_46_clk/Y (BUFx12_ASAP7_75t_L)
        2    6.9830    0.0201    0.0261    1.4209 ^ clkbuf_2_2_0_clk/Y (BUFx8_ASAP7_75t_L)
        3   14.0179    0.0326    0.0338    1.4547 ^ clkbuf_3_4_0_clk/Y (BUFx8_ASAP7_75t_L)
        8   31.8577    0.0462    0.0414    1.4962 ^ delaybuf_39_clk/Y (BUFx12_ASAP7_75t_L)
        5    9.8710    0.0212    0.0369    1.5331 ^ delaybuf_38_clk/Y (BUFx12_ASAP7_75t_L)
        4    8.2436    0.0179    0.0303    1.5634 ^ clkbuf_leaf_27_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0045    0.0197    0.0242    1.5875 ^ u_queue_state.u_quota_back_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        4    8.9570    0.0192    0.0276    1.6152 ^ clkbuf_0_u_queue_state.quota_back_gclk/Y (BUFx12_ASAP7_75t_L)
       10    8.0710    0.0185    0.0287    1.6439 ^ clkbuf_2_0__f_u_queue_state.quota_back_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0202    0.0027    1.6465 ^ u_queue_state.quota_back[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.6115   clock uncertainty
                                 0.0125    1.6240   clock reconvergence pessimism
                                -0.0232    1.6008   library setup time
                                           1.6008   data required time
   -------------------------------------------------------------------------------------
                                           1.6008   data required time
                                          -1.5792   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0216   slack (MET)

bist FF hold: worst 7.0 ps
--------------------------

.. code-block:: text

   Startpoint: u_dispatch.hold_entry[297]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dispatch.hold_entry[101]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   20.9986    0.0350    0.0353    0.0353 ^ clk (in)
        2    6.3653    0.0120    0.0247    0.0599 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.5937    0.0094    0.0193    0.0792 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   10.1330    0.0137    0.0183    0.0975 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   17.9303    0.0195    0.0231    0.1206 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.5809    0.0083    0.0233    0.1440 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2311    0.0099    0.0121    0.1561 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2   10.0066    0.0110    0.0155    0.1715 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    6.2826    0.0102    0.0177    0.1892 ^ clkbuf_1_1_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       17   35.3611    0.0287    0.0216    0.2108 ^ clkbuf_2_2_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       12    8.7885    0.0119    0.0390    0.2498 ^ clkbuf_leaf_25_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0120    0.0005    0.2503 ^ u_dispatch.hold_entry[297]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    7.8919    0.0472    0.0443    0.2946 v u_dispatch.hold_entry[297]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0496    0.0054    0.3000 v u_dispatch.hold_entry[101]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3000   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.5689    0.0359    0.0400    0.0400 ^ clk (in)
        2    6.7546    0.0123    0.0275    0.0674 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    6.0735    0.0099    0.0219    0.0894 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   10.6127    0.0141    0.0207    0.1101 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   20.8529    0.0219    0.0266    0.1367 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    5.5719    0.0089    0.0272    0.1639 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5162    0.0116    0.0146    0.1784 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2   10.3959    0.0113    0.0176    0.1961 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    8.4141    0.0122    0.0197    0.2158 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       13   36.4155    0.0269    0.0230    0.2388 ^ clkbuf_2_1_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       11   11.5441    0.0148    0.0660    0.3049 ^ clkbuf_leaf_20_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0149    0.0005    0.3054 ^ u_dispatch.hold_entry[101]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3134   clock uncertainty
                                -0.0245    0.2888   clock reconvergence pessimism
                                 0.0042    0.2930   library hold time
                                           0.2930   data required time
   -------------------------------------------------------------------------------------
                                           0.2930   data required time
                                          -0.3000   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0070   slack (MET)

bist SS hold: worst 28.2 ps
---------------------------

.. code-block:: text

   Startpoint: u_dispatch.hold_entry[57]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dispatch.hold_entry[60]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   20.5238    0.0911    0.0531    0.0531 ^ clk (in)
        2    6.0503    0.0210    0.0447    0.0978 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.1988    0.0171    0.0310    0.1289 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    9.7381    0.0252    0.0313    0.1602 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   15.9442    0.0348    0.0393    0.1994 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.0243    0.0141    0.0364    0.2358 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    0.9937    0.0195    0.0230    0.2587 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    9.6916    0.0197    0.0280    0.2868 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    7.7098    0.0218    0.0303    0.3171 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       13   29.6227    0.0585    0.0368    0.3538 ^ clkbuf_2_1_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       13    7.3703    0.0208    0.0674    0.4213 ^ clkbuf_leaf_9_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0211    0.0012    0.4225 ^ u_dispatch.hold_entry[57]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.1878    0.0288    0.0574    0.4798 v u_dispatch.hold_entry[57]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0288    0.0001    0.4799 v u_dispatch.hold_entry[60]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.4799   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.1088    0.0935    0.0602    0.0602 ^ clk (in)
        2    6.4486    0.0215    0.0501    0.1103 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.6905    0.0180    0.0352    0.1455 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   10.2298    0.0261    0.0354    0.1810 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   18.7552    0.0394    0.0457    0.2267 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    5.0154    0.0153    0.0425    0.2692 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2862    0.0237    0.0281    0.2973 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2   10.0899    0.0204    0.0325    0.3298 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    8.1082    0.0226    0.0340    0.3639 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       11   51.9981    0.0926    0.0570    0.4209 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       12    8.8581    0.0223    0.0609    0.4818 ^ clkbuf_leaf_10_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0225    0.0013    0.4830 ^ u_dispatch.hold_entry[60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.4910   clock uncertainty
                                -0.0468    0.4442   clock reconvergence pessimism
                                 0.0075    0.4517   library hold time
                                           0.4517   data required time
   -------------------------------------------------------------------------------------
                                           0.4517   data required time
                                          -0.4799   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0282   slack (MET)

shift SS setup: worst 305.3 ps
------------------------------

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_queue_state.g_queue[0].credit_value[18]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 v input external delay
        1    0.7558    0.0153    0.0016    0.0016 v rst_n (in)
        3    2.5334    0.0169    0.0281    0.0297 v input476/Y (BUFx2_ASAP7_75t_L)
        1    0.5536    0.0111    0.0314    0.0612 v _066544_/Y (AND2x2_ASAP7_75t_R)
        1    1.1991    0.0136    0.0304    0.0916 v hold15719/Y (BUFx2_ASAP7_75t_R)
        2    1.2627    0.0405    0.0223    0.1138 ^ _066545_/Y (AOI21x1_ASAP7_75t_R)
       17   30.6031    0.0878    0.0516    0.1654 ^ place12834/Y (BUFx5_ASAP7_75t_L)
        5   25.7501    0.0866    0.0780    0.2434 v _066546_/Y (INVx4_ASAP7_75t_SL)
       15   30.0833    0.0719    0.0891    0.3326 v _066547_/Y (AND2x6_ASAP7_75t_R)
       38   43.4798    0.0970    0.0666    0.3992 v place11211/Y (BUFx5_ASAP7_75t_L)
       24   21.2480    0.0804    0.1131    0.5123 v place11200/Y (BUFx3_ASAP7_75t_L)
       66   46.3628    0.1010    0.0624    0.5747 v place11197/Y (BUFx5_ASAP7_75t_L)
       44   24.8886    0.1187    0.1724    0.7471 v place11196/Y (BUFx2_ASAP7_75t_L)
        1    0.6959    0.0230    0.1049    0.8520 v _088130_/Y (OA211x2_ASAP7_75t_R)
                       0.0230    0.0001    0.8520 v u_queue_state.g_queue[0].credit_value[18]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           0.8520   data arrival time
   
                                 1.1760    1.1760   max_delay
                                -0.0187    1.1573   library setup time
                                           1.1573   data required time
   -------------------------------------------------------------------------------------
                                           1.1573   data required time
                                          -0.8520   data arrival time
   -------------------------------------------------------------------------------------
                                           0.3053   slack (MET)

shift FF hold: worst 7.0 ps
---------------------------

.. code-block:: text

   Startpoint: u_dispatch.hold_entry[297]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dispatch.hold_entry[101]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   20.9986    0.0350    0.0353    0.0353 ^ clk (in)
        2    6.3653    0.0120    0.0247    0.0599 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.5937    0.0094    0.0193    0.0792 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   10.1330    0.0137    0.0183    0.0975 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   17.9303    0.0195    0.0231    0.1206 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.5809    0.0083    0.0233    0.1440 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2311    0.0099    0.0121    0.1561 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2   10.0066    0.0110    0.0155    0.1715 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    6.2826    0.0102    0.0177    0.1892 ^ clkbuf_1_1_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       17   35.3611    0.0287    0.0216    0.2108 ^ clkbuf_2_2_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       12    8.7885    0.0119    0.0390    0.2498 ^ clkbuf_leaf_25_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0120    0.0005    0.2503 ^ u_dispatch.hold_entry[297]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    7.8919    0.0472    0.0443    0.2946 v u_dispatch.hold_entry[297]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0496    0.0054    0.3000 v u_dispatch.hold_entry[101]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3000   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.5689    0.0359    0.0400    0.0400 ^ clk (in)
        2    6.7546    0.0123    0.0275    0.0674 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    6.0735    0.0099    0.0219    0.0894 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   10.6127    0.0141    0.0207    0.1101 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   20.8529    0.0219    0.0266    0.1367 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    5.5719    0.0089    0.0272    0.1639 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5162    0.0116    0.0146    0.1784 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2   10.3959    0.0113    0.0176    0.1961 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    8.4141    0.0122    0.0197    0.2158 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       13   36.4155    0.0269    0.0230    0.2388 ^ clkbuf_2_1_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       11   11.5441    0.0148    0.0660    0.3049 ^ clkbuf_leaf_20_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0149    0.0005    0.3054 ^ u_dispatch.hold_entry[101]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3134   clock uncertainty
                                -0.0245    0.2888   clock reconvergence pessimism
                                 0.0042    0.2930   library hold time
                                           0.2930   data required time
   -------------------------------------------------------------------------------------
                                           0.2930   data required time
                                          -0.3000   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0070   slack (MET)

shift SS hold: worst 28.2 ps
----------------------------

.. code-block:: text

   Startpoint: u_dispatch.hold_entry[57]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dispatch.hold_entry[60]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   20.5238    0.0911    0.0531    0.0531 ^ clk (in)
        2    6.0503    0.0210    0.0447    0.0978 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.1988    0.0171    0.0310    0.1289 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    9.7381    0.0252    0.0313    0.1602 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   15.9442    0.0348    0.0393    0.1994 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.0243    0.0141    0.0364    0.2358 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    0.9937    0.0195    0.0230    0.2587 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    9.6916    0.0197    0.0280    0.2868 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    7.7098    0.0218    0.0303    0.3171 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       13   29.6227    0.0585    0.0368    0.3538 ^ clkbuf_2_1_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       13    7.3703    0.0208    0.0674    0.4213 ^ clkbuf_leaf_9_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0211    0.0012    0.4225 ^ u_dispatch.hold_entry[57]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.1878    0.0288    0.0574    0.4798 v u_dispatch.hold_entry[57]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0288    0.0001    0.4799 v u_dispatch.hold_entry[60]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.4799   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.1088    0.0935    0.0602    0.0602 ^ clk (in)
        2    6.4486    0.0215    0.0501    0.1103 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.6905    0.0180    0.0352    0.1455 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   10.2298    0.0261    0.0354    0.1810 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   18.7552    0.0394    0.0457    0.2267 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    5.0154    0.0153    0.0425    0.2692 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2862    0.0237    0.0281    0.2973 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2   10.0899    0.0204    0.0325    0.3298 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    8.1082    0.0226    0.0340    0.3639 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       11   51.9981    0.0926    0.0570    0.4209 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
       12    8.8581    0.0223    0.0609    0.4818 ^ clkbuf_leaf_10_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0225    0.0013    0.4830 ^ u_dispatch.hold_entry[60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.4910   clock uncertainty
                                -0.0468    0.4442   clock reconvergence pessimism
                                 0.0075    0.4517   library hold time
                                           0.4517   data required time
   -------------------------------------------------------------------------------------
                                           0.4517   data required time
                                          -0.4799   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0282   slack (MET)

