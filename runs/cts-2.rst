cts-2: macro clock gates kept on the tree
=========================================

The placed database of :doc:`place-2` was taken through the clock tree again after reading the paths of
:doc:`cts-1` with the tree in place. Both misses of that run came from the hook and the flow mode, not from the
design.

Causes
------

- The macro clock pins had been taken off the tree before it was built. Each macro is the only load of its
  collar's clock gate, so those gates were left with no sinks, and the latency balancer hung 23 delay buffers
  (about 570 ps) in front of each of them. The gate was an ICGx1 driving the 25 fF macro pin, with 400 ps of
  slew and 199 ps of delay. The macro clock arrived at 1,059 ps against 448 ps at the flops that launch its write
  data, so hold missed by 484 ps at every store input.
- The worst setup paths started at ``test_mode`` and ``scan_en``. In the flow mode these had half a core period
  of input delay, counted from the mean clock arrival (518 ps), and they met the early clock of the clock gates'
  test enables and the ``pclk`` registers behind ``test_mode``.

.. code-block:: text

   cts-1, hold:  1052.3 ^ ...g_slice[7]...u_ram.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   slew 399.7
                 1059.3 ^ ...g_slice[7]...u_ram.u_macro/clk (fakeram_256x64)
                 -483.7   slack (VIOLATED)
   cts-1, setup: 588.0 1106.1 ^ input external delay  (test_mode)
                 -425.9   slack (VIOLATED)            (u_apb_regs.apb_prdata[15], max_delay 1176)

Fixes
-----

- The macro clock pins stay connected, so the tree balances each macro through its gate like any gated register
  group, and the 22 macro clock gates become ICGx4 before the tree (flow/cts_pre.tcl).
- ``scan_en`` and ``test_mode`` have no external budget in the flow mode. Sign-off still gives them half of the
  10 ns shift period in shift mode, and holds them constant in the other modes.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1
     - cts-2
   * - delay buffers from the latency balancer
     - 115
     - 89
   * - macro clock arrival, slow corner
     - 1,059 ps
     - 486 to 542 ps
   * - ``clk`` register arrivals, slow corner
     - 
     - 450 to 556 ps, mean 515 ps
   * - setup before repair
     - -426 ps
     - -155 ps, 349 endpoints
   * - hold before repair (with the 20 ps margin)
     - -484 ps
     - -75 ps, 7,524 endpoints
   * - after repair, setup / hold with margin
     - stopped
     - +0.55 ps / +19.03 ps
   * - hold buffers
     - 
     - 2,318 (+3.1% of area)

.. code-block:: text

   [INFO RSZ-0094] Found 349 endpoints with setup violations.
   [INFO RSZ-0046] Found 7524 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2318 hold buffers.
   worst slack max 0.55
   worst slack min 19.03
   tns max 0.00

Most hold endpoints are scan inputs. The chains are stitched by location, so neighbouring flops in a chain can
sit under different clock gates, and the ungated registers arrive up to 127 ps after the gated ones. Hold repair
took 984 s of the stage's 1,369 s. The skew between gated and ungated branches is left as it is here.
