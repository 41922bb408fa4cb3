Worst paths of the sign-off run on eco1-3, one per mode and check
=================================================================

Written by ``flow/path_excerpts.py`` from the sign-off run's timing reports (timing/MODE/CORNER/setup.rpt
and hold.rpt): each worst path whole, clock and data, cell by cell. Times are in ns, capacitance in fF.
Setup is read at SS, hold at FF and SS, with extracted parasitics.

func SS setup: worst 17.4 ps
----------------------------

.. code-block:: text

   Startpoint: u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_queue_state.eligible[42]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.3915    0.1012    0.0639    0.0639 ^ clk (in)
        2    6.2594    0.0220    0.0518    0.1158 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.5086    0.0176    0.0347    0.1505 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.2062    0.0206    0.0331    0.1836 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   24.3292    0.0469    0.0472    0.2309 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    3.1540    0.0139    0.0370    0.2678 ^ delaybuf_17_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4953    0.0108    0.0253    0.2931 ^ delaybuf_18_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3594    0.0107    0.0236    0.3167 ^ delaybuf_19_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3644    0.0107    0.0235    0.3402 ^ delaybuf_20_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3972    0.0107    0.0235    0.3637 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4765    0.0108    0.0235    0.3872 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_L)
        4   16.2158    0.0273    0.0312    0.4185 ^ clkbuf_leaf_35_clk/Y (BUFx12_ASAP7_75t_L)
        2    4.6707    0.0141    0.0323    0.4508 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_L)
        1   25.4373    0.1029    0.0697    0.5205 ^ u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
                       0.0775    0.0038    0.5243 ^ u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro/clk (fakeram_256x64)
        4    5.5085    0.0092    0.2398    0.7641 v u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro/rd_out[7] (fakeram_256x64)
        1    0.6101    0.0118    0.0307    0.7947 v _066815_/Y (AND2x2_ASAP7_75t_R)
        2   10.6963    0.0534    0.0394    0.8341 v _066816_/Y (AO21x2_ASAP7_75t_SL)
        1    0.7549    0.0150    0.0435    0.8776 v _094552_/Y (AO22x2_ASAP7_75t_SL)
        4    3.3972    0.0251    0.0380    0.9156 v _094555_/Y (OR3x2_ASAP7_75t_SL)
        1    0.4692    0.0219    0.0612    0.9769 v _094568_/Y (OR4x1_ASAP7_75t_R)
        2   10.9312    0.0584    0.0599    1.0368 v _094569_/Y (OA211x2_ASAP7_75t_SL)
        1    1.2707    0.0225    0.0390    1.0757 v _094570_/Y (AO21x1_ASAP7_75t_SL)
        1    2.3952    0.0152    0.0227    1.0984 v _094573_/Y (AO31x2_ASAP7_75t_SL)
        1    2.0709    0.0223    0.0298    1.1282 v _094574_/Y (MAJx2_ASAP7_75t_SL)
        1    1.6965    0.0205    0.0297    1.1579 v _094575_/Y (MAJx2_ASAP7_75t_SL)
        1    2.3593    0.0229    0.0308    1.1887 v _094576_/Y (MAJx2_ASAP7_75t_SL)
        1    2.4309    0.0174    0.0300    1.2186 v _094582_/Y (OA21x2_ASAP7_75t_SL)
        1    4.7660    0.0321    0.0338    1.2525 v _094583_/Y (AO21x2_ASAP7_75t_SL)
        1    1.1530    0.0200    0.0310    1.2835 v _094584_/Y (MAJx2_ASAP7_75t_SL)
        1    3.2493    0.0268    0.0326    1.3160 v _094585_/Y (MAJx2_ASAP7_75t_SL)
        2    2.4377    0.0239    0.0332    1.3492 v _094586_/Y (MAJx2_ASAP7_75t_SL)
        2    1.9285    0.0415    0.0175    1.3667 ^ _094660_/Y (NOR2x1_ASAP7_75t_SL)
        4    4.2304    0.0272    0.0169    1.3835 v _094846_/Y (INVx2_ASAP7_75t_SL)
        1    0.6850    0.0099    0.0272    1.4107 v rebuffer23052/Y (BUFx2_ASAP7_75t_L)
        1    1.3110    0.0274    0.0642    1.4750 v _098248_/Y (OA33x2_ASAP7_75t_R)
        1    8.1975    0.0972    0.0424    1.5174 ^ _098249_/Y (AOI21x1_ASAP7_75t_SL)
                       0.0979    0.0049    1.5223 ^ u_queue_state.eligible[42]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           1.5223   data arrival time
   
                                 1.1760    1.1760   clock clk (rise edge)
                                 0.0000    1.1760   clock source latency
        2   21.8065    0.0993    0.0270    1.2030 ^ clk (in)
        1    1.9269    0.0159    0.0393    1.2423 ^ delaybuf_85_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9232    0.0113    0.0233    1.2656 ^ delaybuf_86_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9163    0.0112    0.0220    1.2875 ^ delaybuf_87_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9088    0.0112    0.0220    1.3096 ^ delaybuf_88_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9240    0.0112    0.0220    1.3316 ^ delaybuf_89_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8453    0.0112    0.0219    1.3535 ^ delaybuf_90_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9063    0.0112    0.0220    1.3755 ^ delaybuf_91_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8668    0.0112    0.0220    1.3975 ^ delaybuf_92_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8530    0.0112    0.0219    1.4193 ^ delaybuf_93_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9002    0.0112    0.0220    1.4413 ^ delaybuf_94_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3912    0.0107    0.0217    1.4630 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.3825    0.0190    0.0245    1.4875 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   11.6360    0.0282    0.0340    1.5215 ^ clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       16   24.8480    0.0497    0.0465    1.5680 ^ clkbuf_3_1_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       12    6.0480    0.0170    0.0433    1.6113 ^ clkbuf_leaf_37_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0171    0.0005    1.6118 ^ u_queue_state.eligible[42]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.5768   clock uncertainty
                                 0.0000    1.5768   clock reconvergence pessimism
                                -0.0372    1.5396   library setup time
                                           1.5396   data required time
   -------------------------------------------------------------------------------------
                                           1.5396   data required time
                                          -1.5223   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0174   slack (MET)

func FF hold: worst 8.2 ps
--------------------------

.. code-block:: text

   Startpoint: u_dispatch.hold_entry[581]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dispatch.hold_entry[523]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.2813    0.0407    0.0381    0.0381 ^ clk (in)
        2    6.1626    0.0125    0.0253    0.0635 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.4118    0.0093    0.0189    0.0824 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.1095    0.0108    0.0174    0.0998 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   23.5042    0.0233    0.0233    0.1231 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    3.5242    0.0077    0.0204    0.1435 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2448    0.0100    0.0116    0.1551 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.0368    0.0095    0.0149    0.1700 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.5466    0.0133    0.0160    0.1860 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   28.2239    0.0275    0.0261    0.2121 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   28.9992    0.0099    0.0251    0.2372 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       13    8.3481    0.0112    0.0331    0.2703 ^ clkbuf_leaf_3_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0117    0.0011    0.2714 ^ u_dispatch.hold_entry[581]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2   10.7570    0.0630    0.0477    0.3191 v u_dispatch.hold_entry[581]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0698    0.0103    0.3295 v u_dispatch.hold_entry[523]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3295   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.8515    0.0405    0.0431    0.0431 ^ clk (in)
        2    6.6423    0.0127    0.0282    0.0714 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.8915    0.0097    0.0215    0.0928 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.5892    0.0113    0.0197    0.1125 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   26.4268    0.0257    0.0270    0.1395 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.5151    0.0083    0.0236    0.1631 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5299    0.0117    0.0139    0.1770 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.4260    0.0098    0.0170    0.1940 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.9358    0.0137    0.0178    0.2118 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   30.3687    0.0292    0.0298    0.2416 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   31.2802    0.0102    0.0287    0.2703 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       12   10.0282    0.0148    0.0724    0.3427 ^ clkbuf_leaf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0155    0.0017    0.3444 ^ u_dispatch.hold_entry[523]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3524   clock uncertainty
                                -0.0331    0.3193   clock reconvergence pessimism
                                 0.0019    0.3212   library hold time
                                           0.3212   data required time
   -------------------------------------------------------------------------------------
                                           0.3212   data required time
                                          -0.3295   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0082   slack (MET)

func SS hold: worst 26.7 ps
---------------------------

.. code-block:: text

   Startpoint: u_apb_regs.c_write$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_apb_regs.desc_rd$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.8065    0.0993    0.0564    0.0564 ^ clk (in)
        2    5.7677    0.0214    0.0463    0.1027 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.9523    0.0124    0.0272    0.1299 ^ delaybuf_84_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.2404    0.0171    0.0259    0.1558 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.9147    0.0113    0.0245    0.1803 ^ delaybuf_81_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.0042    0.0113    0.0221    0.2024 ^ delaybuf_82_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7021    0.0110    0.0219    0.2243 ^ delaybuf_83_clk/Y (BUFx12_ASAP7_75t_L)
        2    9.0382    0.0241    0.0271    0.2514 ^ clkbuf_2_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        6   30.5358    0.0587    0.0420    0.2935 ^ clkbuf_3_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        5   10.0223    0.0236    0.0681    0.3616 ^ clkbuf_leaf_9_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0244    0.0202    0.0262    0.3878 ^ u_apb_regs.u_capture_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        4    5.1063    0.0144    0.0260    0.4138 ^ clkbuf_0_u_apb_regs.c_gclk/Y (BUFx12_ASAP7_75t_L)
       11    6.8602    0.0164    0.0257    0.4396 ^ clkbuf_2_0__f_u_apb_regs.c_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0168    0.0013    0.4408 ^ u_apb_regs.c_write$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        4    3.6620    0.0517    0.0715    0.5123 v u_apb_regs.c_write$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6473    0.0097    0.0199    0.5322 v _096630_/Y (AND4x1_ASAP7_75t_SL)
                       0.0097    0.0001    0.5323 v u_apb_regs.desc_rd$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           0.5323   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.3915    0.1012    0.0307    0.0307 ^ clk (in)
        1    2.2195    0.0163    0.0438    0.0745 ^ delaybuf_85_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2157    0.0115    0.0261    0.1006 ^ delaybuf_86_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2088    0.0115    0.0246    0.1253 ^ delaybuf_87_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2013    0.0115    0.0247    0.1500 ^ delaybuf_88_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2165    0.0115    0.0247    0.1747 ^ delaybuf_89_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1378    0.0115    0.0246    0.1992 ^ delaybuf_90_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1988    0.0115    0.0246    0.2239 ^ delaybuf_91_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1593    0.0115    0.0246    0.2485 ^ delaybuf_92_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1455    0.0115    0.0245    0.2731 ^ delaybuf_93_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1927    0.0115    0.0247    0.2977 ^ delaybuf_94_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.6837    0.0110    0.0243    0.3221 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.7809    0.0195    0.0274    0.3494 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   12.4326    0.0297    0.0384    0.3878 ^ clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       13   28.6435    0.0546    0.0567    0.4445 ^ clkbuf_3_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       11    7.8913    0.0189    0.0475    0.4919 ^ clkbuf_leaf_15_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0190    0.0006    0.4925 ^ u_apb_regs.desc_rd$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.5005   clock uncertainty
                                 0.0000    0.5005   clock reconvergence pessimism
                                 0.0051    0.5056   library hold time
                                           0.5056   data required time
   -------------------------------------------------------------------------------------
                                           0.5056   data required time
                                          -0.5323   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0267   slack (MET)

bist SS setup: worst 17.4 ps
----------------------------

.. code-block:: text

   Startpoint: u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_queue_state.eligible[42]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.3915    0.1012    0.0639    0.0639 ^ clk (in)
        2    6.2594    0.0220    0.0518    0.1158 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.5086    0.0176    0.0347    0.1505 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.2062    0.0206    0.0331    0.1836 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   24.3292    0.0469    0.0472    0.2309 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    3.1540    0.0139    0.0370    0.2678 ^ delaybuf_17_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4953    0.0108    0.0253    0.2931 ^ delaybuf_18_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3594    0.0107    0.0236    0.3167 ^ delaybuf_19_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3644    0.0107    0.0235    0.3402 ^ delaybuf_20_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3972    0.0107    0.0235    0.3637 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4765    0.0108    0.0235    0.3872 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_L)
        4   16.2158    0.0273    0.0312    0.4185 ^ clkbuf_leaf_35_clk/Y (BUFx12_ASAP7_75t_L)
        2    4.6707    0.0141    0.0323    0.4508 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_L)
        1   25.4373    0.1029    0.0697    0.5205 ^ u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
                       0.0775    0.0038    0.5243 ^ u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro/clk (fakeram_256x64)
        4    5.5085    0.0092    0.2398    0.7641 v u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro/rd_out[7] (fakeram_256x64)
        1    0.6101    0.0118    0.0307    0.7947 v _066815_/Y (AND2x2_ASAP7_75t_R)
        2   10.6963    0.0534    0.0394    0.8341 v _066816_/Y (AO21x2_ASAP7_75t_SL)
        1    0.7549    0.0150    0.0435    0.8776 v _094552_/Y (AO22x2_ASAP7_75t_SL)
        4    3.3972    0.0251    0.0380    0.9156 v _094555_/Y (OR3x2_ASAP7_75t_SL)
        1    0.4692    0.0219    0.0612    0.9769 v _094568_/Y (OR4x1_ASAP7_75t_R)
        2   10.9312    0.0584    0.0599    1.0368 v _094569_/Y (OA211x2_ASAP7_75t_SL)
        1    1.2707    0.0225    0.0390    1.0757 v _094570_/Y (AO21x1_ASAP7_75t_SL)
        1    2.3952    0.0152    0.0227    1.0984 v _094573_/Y (AO31x2_ASAP7_75t_SL)
        1    2.0709    0.0223    0.0298    1.1282 v _094574_/Y (MAJx2_ASAP7_75t_SL)
        1    1.6965    0.0205    0.0297    1.1579 v _094575_/Y (MAJx2_ASAP7_75t_SL)
        1    2.3593    0.0229    0.0308    1.1887 v _094576_/Y (MAJx2_ASAP7_75t_SL)
        1    2.4309    0.0174    0.0300    1.2186 v _094582_/Y (OA21x2_ASAP7_75t_SL)
        1    4.7660    0.0321    0.0338    1.2525 v _094583_/Y (AO21x2_ASAP7_75t_SL)
        1    1.1530    0.0200    0.0310    1.2835 v _094584_/Y (MAJx2_ASAP7_75t_SL)
        1    3.2493    0.0268    0.0326    1.3160 v _094585_/Y (MAJx2_ASAP7_75t_SL)
        2    2.4377    0.0239    0.0332    1.3492 v _094586_/Y (MAJx2_ASAP7_75t_SL)
        2    1.9285    0.0415    0.0175    1.3667 ^ _094660_/Y (NOR2x1_ASAP7_75t_SL)
        4    4.2304    0.0272    0.0169    1.3835 v _094846_/Y (INVx2_ASAP7_75t_SL)
        1    0.6850    0.0099    0.0272    1.4107 v rebuffer23052/Y (BUFx2_ASAP7_75t_L)
        1    1.3110    0.0274    0.0642    1.4750 v _098248_/Y (OA33x2_ASAP7_75t_R)
        1    8.1975    0.0972    0.0424    1.5174 ^ _098249_/Y (AOI21x1_ASAP7_75t_SL)
                       0.0979    0.0049    1.5223 ^ u_queue_state.eligible[42]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           1.5223   data arrival time
   
                                 1.1760    1.1760   clock clk (rise edge)
                                 0.0000    1.1760   clock source latency
        2   21.8065    0.0993    0.0270    1.2030 ^ clk (in)
        1    1.9269    0.0159    0.0393    1.2423 ^ delaybuf_85_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9232    0.0113    0.0233    1.2656 ^ delaybuf_86_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9163    0.0112    0.0220    1.2875 ^ delaybuf_87_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9088    0.0112    0.0220    1.3096 ^ delaybuf_88_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9240    0.0112    0.0220    1.3316 ^ delaybuf_89_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8453    0.0112    0.0219    1.3535 ^ delaybuf_90_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9063    0.0112    0.0220    1.3755 ^ delaybuf_91_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8668    0.0112    0.0220    1.3975 ^ delaybuf_92_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8530    0.0112    0.0219    1.4193 ^ delaybuf_93_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9002    0.0112    0.0220    1.4413 ^ delaybuf_94_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3912    0.0107    0.0217    1.4630 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.3825    0.0190    0.0245    1.4875 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   11.6360    0.0282    0.0340    1.5215 ^ clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       16   24.8480    0.0497    0.0465    1.5680 ^ clkbuf_3_1_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       12    6.0480    0.0170    0.0433    1.6113 ^ clkbuf_leaf_37_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0171    0.0005    1.6118 ^ u_queue_state.eligible[42]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.5768   clock uncertainty
                                 0.0000    1.5768   clock reconvergence pessimism
                                -0.0372    1.5396   library setup time
                                           1.5396   data required time
   -------------------------------------------------------------------------------------
                                           1.5396   data required time
                                          -1.5223   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0174   slack (MET)

bist FF hold: worst 8.2 ps
--------------------------

.. code-block:: text

   Startpoint: u_dispatch.hold_entry[581]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dispatch.hold_entry[523]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.2813    0.0407    0.0381    0.0381 ^ clk (in)
        2    6.1626    0.0125    0.0253    0.0635 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.4118    0.0093    0.0189    0.0824 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.1095    0.0108    0.0174    0.0998 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   23.5042    0.0233    0.0233    0.1231 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    3.5242    0.0077    0.0204    0.1435 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2448    0.0100    0.0116    0.1551 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.0368    0.0095    0.0149    0.1700 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.5466    0.0133    0.0160    0.1860 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   28.2239    0.0275    0.0261    0.2121 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   28.9992    0.0099    0.0251    0.2372 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       13    8.3481    0.0112    0.0331    0.2703 ^ clkbuf_leaf_3_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0117    0.0011    0.2714 ^ u_dispatch.hold_entry[581]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2   10.7570    0.0630    0.0477    0.3191 v u_dispatch.hold_entry[581]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0698    0.0103    0.3295 v u_dispatch.hold_entry[523]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3295   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.8515    0.0405    0.0431    0.0431 ^ clk (in)
        2    6.6423    0.0127    0.0282    0.0714 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.8915    0.0097    0.0215    0.0928 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.5892    0.0113    0.0197    0.1125 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   26.4268    0.0257    0.0270    0.1395 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.5151    0.0083    0.0236    0.1631 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5299    0.0117    0.0139    0.1770 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.4260    0.0098    0.0170    0.1940 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.9358    0.0137    0.0178    0.2118 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   30.3687    0.0292    0.0298    0.2416 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   31.2802    0.0102    0.0287    0.2703 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       12   10.0282    0.0148    0.0724    0.3427 ^ clkbuf_leaf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0155    0.0017    0.3444 ^ u_dispatch.hold_entry[523]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3524   clock uncertainty
                                -0.0331    0.3193   clock reconvergence pessimism
                                 0.0019    0.3212   library hold time
                                           0.3212   data required time
   -------------------------------------------------------------------------------------
                                           0.3212   data required time
                                          -0.3295   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0082   slack (MET)

bist SS hold: worst 28.9 ps
---------------------------

.. code-block:: text

   Startpoint: axi_awaddr[5] (input port clocked by clk)
   Endpoint: u_axi_front.aw_q[0][0]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.8065    0.0993    0.0564    0.0564 ^ clk (in)
        2    5.7677    0.0214    0.0463    0.1027 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.0169    0.0168    0.0306    0.1333 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    6.7145    0.0197    0.0292    0.1625 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.4733    0.0108    0.0249    0.1873 ^ delaybuf_28_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4251    0.0108    0.0214    0.2088 ^ delaybuf_29_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2597    0.0106    0.0213    0.2301 ^ delaybuf_30_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4452    0.0108    0.0213    0.2515 ^ delaybuf_31_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4306    0.0108    0.0214    0.2729 ^ delaybuf_32_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.1189    0.0105    0.0212    0.2941 ^ delaybuf_33_clk/Y (BUFx12_ASAP7_75t_L)
       10   15.1365    0.0346    0.0292    0.3234 ^ clkbuf_3_6_0_clk/Y (BUFx8_ASAP7_75t_L)
        4    6.3451    0.0164    0.0400    0.3634 ^ clkbuf_leaf_37_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0350    0.0201    0.0237    0.3871 ^ u_queue_state.g_queue[19].u_count_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    6.5327    0.0160    0.0266    0.4138 ^ clkbuf_0_u_queue_state.g_queue[19].count_gclk/Y (BUFx12_ASAP7_75t_L)
       13   13.3508    0.0241    0.0294    0.4431 ^ clkbuf_1_1__f_u_queue_state.g_queue[19].count_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0260    0.0033    0.4465 ^ u_queue_state.g_queue[19].head_count[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.4465 v input external delay
        1    0.9013    0.0156    0.0017    0.4482 v axi_awaddr[5] (in)
        3    8.5394    0.0241    0.0211    0.4692 v input146/Y (BUFx4f_ASAP7_75t_SL)
        4   15.5580    0.0180    0.0338    0.5031 v place15281/Y (BUFx24_ASAP7_75t_SL)
        1    0.4904    0.0087    0.0541    0.5571 v _091841_/Y (OA21x2_ASAP7_75t_R)
                       0.0087    0.0000    0.5572 v u_axi_front.aw_q[0][0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.5572   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.3915    0.1012    0.0639    0.0639 ^ clk (in)
        2    6.2594    0.0220    0.0518    0.1158 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        1    3.1515    0.0126    0.0307    0.1464 ^ delaybuf_84_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.7321    0.0180    0.0292    0.1756 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    6.9350    0.0201    0.0334    0.2090 ^ clkbuf_2_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   10.9475    0.0275    0.0367    0.2458 ^ clkbuf_3_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.6314    0.0114    0.0298    0.2756 ^ delaybuf_61_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5281    0.0109    0.0239    0.2995 ^ delaybuf_62_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.0084    0.0142    0.0258    0.3254 ^ delaybuf_63_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1129    0.0114    0.0254    0.3507 ^ delaybuf_59_clk/Y (BUFx12_ASAP7_75t_L)
        5   13.6300    0.0240    0.0308    0.3815 ^ delaybuf_60_clk/Y (BUFx12_ASAP7_75t_L)
        2    3.9809    0.0134    0.0329    0.4144 ^ clkbuf_leaf_60_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3227    0.0242    0.0272    0.4416 ^ u_axi_front.u_aw_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        8   12.7833    0.0234    0.0339    0.4756 ^ clkbuf_0_u_axi_front.aw_gclk/Y (BUFx12_ASAP7_75t_L)
       11    9.2725    0.0234    0.0372    0.5128 ^ clkbuf_3_6_0_u_axi_front.aw_gclk/Y (BUFx8_ASAP7_75t_L)
                       0.0237    0.0014    0.5142 ^ u_axi_front.aw_q[0][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.5222   clock uncertainty
                                 0.0000    0.5222   clock reconvergence pessimism
                                 0.0061    0.5283   library hold time
                                           0.5283   data required time
   -------------------------------------------------------------------------------------
                                           0.5283   data required time
                                          -0.5572   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0289   slack (MET)

shift SS setup: worst 290.4 ps
------------------------------

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_queue_state.eligible[3]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 v input external delay
        1    0.9231    0.0157    0.0020    0.0020 v rst_n (in)
        3    2.2220    0.0156    0.0274    0.0294 v input476/Y (BUFx2_ASAP7_75t_L)
        1    1.3241    0.0172    0.0335    0.0630 v _066544_/Y (AND2x2_ASAP7_75t_R)
        1    1.9166    0.0405    0.0278    0.0908 ^ _066545_/Y (AOI21x1_ASAP7_75t_R)
        7   12.7723    0.0609    0.0414    0.1322 ^ place14893/Y (BUFx3_ASAP7_75t_L)
        2   23.3888    0.1074    0.0766    0.2088 ^ place14892/Y (BUFx3_ASAP7_75t_L)
        1    0.6498    0.0256    0.0452    0.2540 v _066546_/Y (INVx2_ASAP7_75t_R)
        3   27.9048    0.0619    0.0492    0.3031 v place13378/Y (BUFx5_ASAP7_75t_L)
        5   15.8108    0.0706    0.0810    0.3842 v _066547_/Y (AND2x2_ASAP7_75t_SL)
        2    3.0942    0.0548    0.0489    0.4330 ^ _066548_/Y (INVx1_ASAP7_75t_L)
        6   11.2682    0.0312    0.0336    0.4666 ^ place12465/Y (BUFx6f_ASAP7_75t_L)
       20   25.7035    0.1677    0.0941    0.5607 ^ place12464/Y (BUFx2_ASAP7_75t_L)
        5   10.3330    0.1487    0.1335    0.6942 v _096068_/Y (NOR2x1_ASAP7_75t_R)
        1    0.4966    0.0169    0.0690    0.7632 v _098571_/Y (AND2x2_ASAP7_75t_R)
        1    0.7726    0.0214    0.0481    0.8114 v _098572_/Y (AO32x1_ASAP7_75t_R)
        1    8.2031    0.0451    0.0488    0.8601 v _098573_/Y (AO21x2_ASAP7_75t_L)
                       0.0459    0.0036    0.8637 v u_queue_state.eligible[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           0.8637   data arrival time
   
                                 1.1760    1.1760   max_delay
                                -0.0218    1.1542   library setup time
                                           1.1542   data required time
   -------------------------------------------------------------------------------------
                                           1.1542   data required time
                                          -0.8637   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2904   slack (MET)

shift FF hold: worst 8.2 ps
---------------------------

.. code-block:: text

   Startpoint: u_dispatch.hold_entry[581]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dispatch.hold_entry[523]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.2813    0.0407    0.0381    0.0381 ^ clk (in)
        2    6.1626    0.0125    0.0253    0.0635 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.4118    0.0093    0.0189    0.0824 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.1095    0.0108    0.0174    0.0998 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   23.5042    0.0233    0.0233    0.1231 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    3.5242    0.0077    0.0204    0.1435 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2448    0.0100    0.0116    0.1551 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.0368    0.0095    0.0149    0.1700 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.5466    0.0133    0.0160    0.1860 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   28.2239    0.0275    0.0261    0.2121 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   28.9992    0.0099    0.0251    0.2372 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       13    8.3481    0.0112    0.0331    0.2703 ^ clkbuf_leaf_3_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0117    0.0011    0.2714 ^ u_dispatch.hold_entry[581]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2   10.7570    0.0630    0.0477    0.3191 v u_dispatch.hold_entry[581]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0698    0.0103    0.3295 v u_dispatch.hold_entry[523]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3295   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.8515    0.0405    0.0431    0.0431 ^ clk (in)
        2    6.6423    0.0127    0.0282    0.0714 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.8915    0.0097    0.0215    0.0928 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.5892    0.0113    0.0197    0.1125 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   26.4268    0.0257    0.0270    0.1395 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.5151    0.0083    0.0236    0.1631 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5299    0.0117    0.0139    0.1770 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.4260    0.0098    0.0170    0.1940 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.9358    0.0137    0.0178    0.2118 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   30.3687    0.0292    0.0298    0.2416 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   31.2802    0.0102    0.0287    0.2703 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       12   10.0282    0.0148    0.0724    0.3427 ^ clkbuf_leaf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0155    0.0017    0.3444 ^ u_dispatch.hold_entry[523]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3524   clock uncertainty
                                -0.0331    0.3193   clock reconvergence pessimism
                                 0.0019    0.3212   library hold time
                                           0.3212   data required time
   -------------------------------------------------------------------------------------
                                           0.3212   data required time
                                          -0.3295   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0082   slack (MET)

shift SS hold: worst 26.7 ps
----------------------------

.. code-block:: text

   Startpoint: u_apb_regs.c_write$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_apb_regs.desc_rd$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.8065    0.0993    0.0564    0.0564 ^ clk (in)
        2    5.7677    0.0214    0.0463    0.1027 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.9523    0.0124    0.0272    0.1299 ^ delaybuf_84_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.2404    0.0171    0.0259    0.1558 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.9147    0.0113    0.0245    0.1803 ^ delaybuf_81_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.0042    0.0113    0.0221    0.2024 ^ delaybuf_82_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7021    0.0110    0.0219    0.2243 ^ delaybuf_83_clk/Y (BUFx12_ASAP7_75t_L)
        2    9.0382    0.0241    0.0271    0.2514 ^ clkbuf_2_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        6   30.5358    0.0587    0.0420    0.2935 ^ clkbuf_3_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        5   10.0223    0.0236    0.0681    0.3616 ^ clkbuf_leaf_9_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0244    0.0202    0.0262    0.3878 ^ u_apb_regs.u_capture_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        4    5.1063    0.0144    0.0260    0.4138 ^ clkbuf_0_u_apb_regs.c_gclk/Y (BUFx12_ASAP7_75t_L)
       11    6.8602    0.0164    0.0257    0.4396 ^ clkbuf_2_0__f_u_apb_regs.c_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0168    0.0013    0.4408 ^ u_apb_regs.c_write$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        4    3.6620    0.0517    0.0715    0.5123 v u_apb_regs.c_write$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6473    0.0097    0.0199    0.5322 v _096630_/Y (AND4x1_ASAP7_75t_SL)
                       0.0097    0.0001    0.5323 v u_apb_regs.desc_rd$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           0.5323   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.3915    0.1012    0.0307    0.0307 ^ clk (in)
        1    2.2195    0.0163    0.0438    0.0745 ^ delaybuf_85_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2157    0.0115    0.0261    0.1006 ^ delaybuf_86_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2088    0.0115    0.0246    0.1253 ^ delaybuf_87_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2013    0.0115    0.0247    0.1500 ^ delaybuf_88_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2165    0.0115    0.0247    0.1747 ^ delaybuf_89_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1378    0.0115    0.0246    0.1992 ^ delaybuf_90_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1988    0.0115    0.0246    0.2239 ^ delaybuf_91_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1593    0.0115    0.0246    0.2485 ^ delaybuf_92_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1455    0.0115    0.0245    0.2731 ^ delaybuf_93_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1927    0.0115    0.0247    0.2977 ^ delaybuf_94_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.6837    0.0110    0.0243    0.3221 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.7809    0.0195    0.0274    0.3494 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   12.4326    0.0297    0.0384    0.3878 ^ clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       13   28.6435    0.0546    0.0567    0.4445 ^ clkbuf_3_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       11    7.8913    0.0189    0.0475    0.4919 ^ clkbuf_leaf_15_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0190    0.0006    0.4925 ^ u_apb_regs.desc_rd$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.5005   clock uncertainty
                                 0.0000    0.5005   clock reconvergence pessimism
                                 0.0051    0.5056   library hold time
                                           0.5056   data required time
   -------------------------------------------------------------------------------------
                                           0.5056   data required time
                                          -0.5323   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0267   slack (MET)

