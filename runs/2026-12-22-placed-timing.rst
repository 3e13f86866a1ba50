Placed timing: from -364 ps to -53.5 ps
=======================================

All figures are from the flow's report stage on the placed database at the
SS corner, with scan flops, clock gates, 5% derates, 3% setup uncertainty,
placement parasitics and ideal clocks (``build/*/reports/timing_func.txt``).

First placements
----------------

The first placement of the whole RTL (20:41) missed core_clk by 291 ps and
host_clk by 518 ps:

.. code-block:: text

   core_clk   setup      -291.3    -162176.3      46657
   host_clk   setup      -518.2       -779.7       1872

The core path ran from the list manager's slot table into every victim entry
(``u_list_manager.slots[247]`` to ``u_victim.g_bank[5].entry_valid[7]``):
the drop decision was made late in the list manager's cycle and compared
against all 64 entries across the strip. The drop is now registered at the
selector's input. The host path was a scan lockup latch timed into
``spill_data`` through the SI pin in functional mode, since OpenSTA ignores
the SE condition of the SDFH checks; the SI checks are disabled in ``func``.

The next runs showed three port and handshake paths, each fixed in the RTL:
``spill_ready`` fanned out to the 128 ``spill_data`` flops and the FIFO
output queue (host_clk -240 ps), the list manager's ``request_ready`` and its
choice among eight bank requests reached the banks' request registers and its
own operation registers in one cycle (core_clk -364 ps), and flat synthesis
merged the eight per-bank copies of the registered refill watermark into one
flop driving banks 4 to 7.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS / TNS (ps)
     - host_clk WNS (ps)
     - Instances
     - Change behind it
   * - 20:41
     - -291.3 / -162,176
     - -518.2
     - 120,363
     - first RTL
   * - 21:03
     - -363.9 / -274,590
     - -240.5
     - 121,218
     - victim drop registered; completed banks
   * - 21:41
     - -201.5 / -70,609
     - -22.3
     - 
     - SI checks off in ``func``; ``spill_ready`` first fix
   * - 22:53
     - -30.4 / -1,420
     - -12.5
     - 128,572
     - request handshake, op store request and watermark copies registered
   * - 23:05
     - -51.5 / -3,239
     - -52.5
     - 112,126
     - ``VICTIM_ENTRIES`` 32
   * - 23:48
     - -154.4 / -15,121
     - +269.4
     - 117,866
     - bench fixes in the list engine and bank (near-watermark bit, spill
       priority)

The functional fixes at the end of the pass cost about 100 ps on core_clk:
the worst path now starts at ``g_bank[0].u_bank.s2_select_value`` and runs
through the bank's forwarding mux and update, where the near-watermark flag
and the refill decision now sit behind the distance compare. The limit for
this stage, core_clk no worse than -56 ps, was met at 22:53 and 23:05 and
missed by the RTL of 23:48; the run of 01:00 below meets it again.

Placement repeats exactly: two runs from scratch on one RTL snapshot gave
byte-identical databases and reports (build/flow2, 23:20).

RTL of 23:53 (commit a6fc03e)
-----------------------------

The flow run of the committed RTL (``make flow-place``, build/flow, 00:05)
repeats the 23:48 figures exactly:

.. code-block:: text

   REPORT func core_clk   setup      -154.4     -15121.1      23863
   REPORT func ctl_clk    setup       294.7          0.0        225
   REPORT func host_clk   setup       269.4          0.0       1087
   REPORT func core_clk   hold         24.0          0.0      23829
   REPORT shift scan_clk   setup      3549.8          0.0      47367
   REPORT shift scan_clk   hold          9.6          0.0      47367

The worst path (``g_bank[0].u_bank.s2_select_value[1]`` to
``s3_record[32]``) is the bank's forwarding loop: the select flop fans out to
24 loads (200 ps), the forwarded distance enters a 32-bit increment-versus-
distance compare that synthesis built as a chain of thirteen AO221 and OA31
stages (about 600 ps), and the result selects all 32 distance bits through a
second fanout of 24 (150 ps). Trying other adder structures in
the RTL (plain, carry-select, an explicit Kogge-Stone) gave the same mapped
netlist of about 260 gates and 630 ps, and a tighter synthesis target moved
nothing, so the fix takes work out of the loop instead.

Forwarding work moved out of the loop (01:00)
---------------------------------------------

The bank now makes the forwarding compare in S0 and registers the hit bits,
computes the update from a history record (H1 or H2) in S1, and computes the
update from the macro data straight from its register, so the one-cycle loop
keeps only the add on S3's own result and the final three-way select. The
list manager registers its available-count tests. The bench (10 of 10 runs),
event to release (10 cycles) and both throughput figures (2.0000) are
unchanged. ``make flow-place`` (build/flow):

.. code-block:: text

   SYNTH instances 127907, without buffers 117077, registers 22834
   REPORT func core_clk   setup       -53.5      -4239.0      24646
   REPORT func ctl_clk    setup       302.4          0.0        225
   REPORT func host_clk   setup       198.0          0.0       1087
   REPORT func core_clk   hold         25.4          0.0      24612
   REPORT shift scan_clk   setup      3656.1          0.0      48933
   REPORT shift scan_clk   hold         10.1          0.0      48933

.. list-table::
   :header-rows: 1

   * - Remaining path
     - WNS (ps)
   * - Bank S3 to S2 forwarding loop
     - -53.5
   * - Op store read data into the list manager's merge (``previous_data``)
     - about -48
   * - ``rel_ready`` port into the release port register
     - about -30
   * - List manager in-flight table writes
     - about -29

The computed-twice arithmetic adds about 10,000 instances against the 23:53
RTL. The placement repair buffers high fanout with chains of BUFx2 at about
100 ps per 24 loads, which is behind most of what is left; the clock tree and
routing stages, not yet run, will move these figures.
