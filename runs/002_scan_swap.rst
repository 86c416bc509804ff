Scan flops from synthesis
=========================

The first flow rebuilt each flop as its scan twin in the floorplan step, because odb swaps masters only between
equal pin lists::

    [ERROR ODB-0045] Failed(termSize)

Every exception that named a rebuilt flop lost its objects, and write_sdc then wrote an SDC that the next step
could not read::

    set_max_delay -ignore_clock_latency\
        -from  9.0000
    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.

Diagnosis
---------

Exceptions named by net avoided the lost objects, but an exception of the form -from clock -through net -to
clock crashed OpenSTA in check_setup (signal 11 in ExceptionThru::matches). Buffers that placement repair put
at a register's output also took the paths past the named net. One register crossing then showed as a setup
miss across the clocks, from the bridge's request address into the histogram read mux::

    Startpoint: u_register_bridge.req_addr[0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by reg_clk)
    Endpoint: u_field_statistics.hist_data[3]$_DFF_PN0_
    -3.550   slack (VIOLATED)

Fix
---

Synthesis now maps every flop but the synchronizers' first stages to its scan twin (flow/synth.tcl). The
floorplan step only connects SCD and SCE, and the crossings name the registers at both ends.

+-----------------------------------+-------------------+-------------------+
| Slow corner, after placement      | Before (run 001)  | After (run 002)   |
+===================================+===================+===================+
| Worst crossing path               | -3.550 ns         | met               |
+-----------------------------------+-------------------+-------------------+
| SDC written by the flow readable  | no                | yes               |
+-----------------------------------+-------------------+-------------------+

Run 002 still failed setup by 2.885 ns, for the reason given in :doc:`003_placed_timing`.
