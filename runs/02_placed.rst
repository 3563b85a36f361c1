##############################
02 First placement of the RTL
##############################

The complete RTL was taken through the flow to detailed placement with
``make place`` at LANES = 2: synthesis, the floorplan with scan flops, SRAM
banks, taps, pins and grid, the first placement with the 24 chains, timed
global placement with setup repair in RVT and LVT, and legal placement. The
run took 26 minutes on 8 threads.

.. image:: 02_placed.png
   :width: 130

The floorplan came out as the physical design document gives it: a core of
107.028 by 429.840 um at 52.1% utilization with scan flops and taps, both
banks flush with the east edge in R0 with 5 um channels, every pin on its
edge, and 24 chains of 1,106 and 1,107 flops holding all 26,546 scan flops.
``scripts/check_floorplan.tcl`` passed every target, and ``signoff run
--early`` passed lock, placement (taps), constrained, exceptions and sdc in
the three modes. The crossings check, run on this database as a stand-in for
the final one, passed all nine items.

Setup at SS missed the placed target of -45 ps by far. The lines of the
reports::

    worst slack max -699.19                 (global placement, before repair)
    tns max -4646831.00
    [INFO RSZ-0051] Resized 3536 instances: 699 up, 0 up match, 0 down, 2837 VT
    worst slack max -423.95                 (legal placement)
    tns max -2473888.50
    mclk setup -424.0 ps at u_seq.u_trk_table.parked_q[19]$_SDFFE_PP0P_/D, target -45 ps missed

The figures before and after setup repair are given in the following table.

=============================== ================= =================
Figure, mclk at SS              Before repair     Placed
=============================== ================= =================
Worst slack                     -699 ps           -424 ps
Total negative slack            -4,647 ns         -2,474 ns
Violating endpoints             ---               11,940
Cell area with macros           ---               25,206 um2 (55%)
=============================== ================= =================

The cause is the RTL's logic depth, not placement. The worst paths start at
``u_seq.u_trk_table.u_order_fifo.head_q`` and pass 13 to 19 levels of logic
before they reach the tracker table's own state, the pair buffer's write
data, the subchannel ports' write-data FIFOs and clock-gate enables, the mesh
port's state and the interrupt status: the tracker table's order FIFO head
is decoded and acted on by most units in the same cycle. The worst endpoint
of each group is given in the following table.

======== ========= ==================================== ==================================================
Slack    Failing   Endpoint group                       Worst path
         endpoints
======== ========= ==================================== ==================================================
-424 ps  1,073     u_seq.u_trk_table                    order_fifo.head_q to parked_q[19], 17 levels
-421 ps  534       u_pair_buf.g_bank                    order_fifo.head_q to g_bank[1].wdata_q[51], 13
-417 ps  1,929     g_port.u_port.u_wd_fifo              u_trk_table.held_index_q[2] to head_q[193], 19
-404 ps  13        u_mesh_port                          order_fifo.head_q to state_q[1][0], 18
-402 ps  134       u_regs                               order_fifo.head_q to irq_status_q[1], 19
-399 ps  538       u_seq.u_mig_engine                   order_fifo.head_q to in_q[18][1], 17
-370 ps  6         g_port.u_port clock gates            order_fifo.head_q to u_main_cg ENA, 18
-368 ps  520       u_resp_mux                           g_port[0].u_port.head_q to rd_data_q[99], 6
-353 ps  6,232     g_port.u_port.u_tag_fifo             expected-tag FIFO entries
-323 ps  140       u_seq.u_cmd_sched                    job_pair_q
======== ========= ==================================== ==================================================

The response mux path has only six levels but crosses the strip from a
select flop in sc_port whose 512-bit fan-out is buffered as a chain of four
BUFx5 stages (750 ps). Duplicating that select register per slice, and
registering the tracker table's decision before the other units use it,
are the RTL's fixes. A second global placement with a fan-out limit of 20
before repair_design ended at -570 ps instead of -424 ps, so the limit was
not taken into the flow.

Not met or not run: the placed target (-424 ps against -45 ps), so the flow
did not go on to the clock tree. Hold at FF, congestion and routing were not
judged. Seventeen flops lost their register names in synthesis (for example
``_191115_``, clocked in subchannel port 0), and the four worst of them miss
by 194 to 248 ps. In shift and capture modes the reset pins reach the port
handshakes in one cycle through the reset bypass, which 50% of tclk in and
out cannot meet; the flow's own constraints leave that path out, and the
sign-off modes keep it.
