=====================================
Synthesis s1: cell counts and depth
=====================================

The cell counts of the first syntheses set the elastic-buffer depth and the
use of clock gates. All counts are of the synthesized netlist at the slow
corner, with the four partitions as black boxes in the top.

.. table:: Top cell count

   ===============================================  ========  =========
   RTL and synthesis                                cells     registers
   ===============================================  ========  =========
   commit fa28e29, enable multiplexers              80,534    24,363
   commit fa28e29, clock gates (tools commit)       58,058    24,363
   commit c9aeea1, header counts derived, banks     50,866    20,602
   fed from staging and pair-queue registers
   ===============================================  ========  =========

Every enabled register bit cost a flip-flop, an AO32 multiplexer and often
an inverter, so the top came to twice its planned 20,000 cells and above the
size limit of 60,000. Library clock gates on enables of four bits or more
removed most multiplexers.

.. table:: Partition cell count by elastic-buffer depth

   ==========================  =========  =========  =========
   RTL                         depth 8    depth 12   depth 16
   ==========================  =========  =========  =========
   before commit 8902554       28,611     31,471     33,329
   commit c9aeea1              22,815     25,807     27,548
   ==========================  =========  =========  =========

Depth 8 comes nearest the planned 22,000 cells and is chosen. It tolerates a
lane-to-lane skew of 3 words. The partition stays above its plan because
the send buffer and the transmit FIFO, 16 entries of 128 and 130 bits each,
hold 4,100 of its 8,400 register bits.
