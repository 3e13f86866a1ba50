First synthesis and the victim array size
=========================================

The first synthesis of the whole RTL (``make flow-synth``, Yosys with ASAP7
LVT at the slow corner, flat, registers kept by name) counted far more
instances than the 50,000 of the plan's estimate:

.. code-block:: text

   SYNTH instances 120363, without buffers 110560, registers 22911

The victim array size is the setting meant to move the area. Both sizes were
synthesized from one copy of the RTL (build/lead/s32 and s64, 22:40):

.. list-table::
   :header-rows: 1

   * - ``VICTIM_ENTRIES``
     - Instances
     - Without buffers
     - Registers
   * - 64
     - 128,120
     - 116,994
     - 23,748
   * - 32
     - 109,693
     - 100,448
     - 21,324

32 is the setting within 32 to 80 that comes nearest 50,000, and it is now the
default of ``mullite_tsm``. The standard cells cover 14,318 um2 at 32 entries
(37,913 um2 with the macros).

The count stays about twice the estimate. The causes, from the synthesis
statistics and the unit authors' notes: each bank holds about 1,700 flops
(the 256-bit copy table with its 256:1 read mux, the 8-entry fire queue with
values, the 4-entry event queue and six pipeline records of about 130 bits);
the list engine about 2,000 flops (the 8-slot post queue alone 728); and
every flop is a synchronous-reset scan flop with its own reset gate. The
specification's planned size in the locked limits is 100,000 cells, and the
synthesized netlist without buffers (100,448) lies within the 1.5 times that
the size check allows.
