Run 018: edge diodes onto their pins' nets (failed)
===================================================

Run 017's slew and capacitance misses and its hold misses into P3 share one cause. ``grt_pre.tcl``
puts an antenna diode beside each partition input before global routing, and the repair at
global route then put hold buffers ahead of some of those inputs. The diode stayed on the
driver's side, so the driver's net still ran to the pin: ``u_est.rsp_data[44]`` drives
1,025 fF (at most 600) through P2's pin, a hold buffer halfway up the channel between P2
and P0, and the diode beside P3's pin.

.. code-block:: text

   inst hold9904 sg13g2_buf_16 1282080 1232280
     X net net9903: u_chan3 rsp_data[44], hold9904 X
     A net rsp_data[44]: hold9904 A, antenna_diode_949 A (917280 2150820, beside P3),
       antenna_diode_720 A, u_cfg_dec.table_data[16] SCD, place8784 A, u_chan2 rsp_data[44],
       u_est.rsp_data[44] Q

The change (``89fbc07``) had ``grt_pre.tcl`` record the pin that each diode guards and
``grt_post.tcl`` move the diode onto that pin's net after the repairs, before the full
global route. It ran in the flow variant ``diode`` from run 017's clock tree. It moved 2 of
the 1,021 diodes, as expected, but the stage stopped at its end both times, once with a
second design repair after the move and once without (``7c889db``):

.. code-block:: text

   Edge diodes moved onto their pins' nets after repair: 2 of 1021
   [INFO GRT-0006] Repairing antennas, iteration 3.
   [INFO ANT-0002] Found 2 net violations.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Run 017's stage, with the same full global route and antenna repair but no move, ends
normally. We did not find why the move leaves the global router without routes after the
antenna repair. The change is taken out (``87ea42d``), so the flow is run 017's again.
Placing these diodes after the repairs, or reconnecting them inside an incremental global
route, are the next things to try.
