=====================================
Run t1: top placed
=====================================

``osuna_a2a`` was placed on a 610 x 265 um die with the partition's placed
views. The lane and transmit clocks meet, but ``core_clk`` misses by 416 ps
at 4,137 endpoints, in three groups.

.. table:: Failing endpoints by group

   ======================================  =========  ==========  ====================================
   group                                   endpoints  worst (ps)  cause
   ======================================  =========  ==========  ====================================
   chunker to chunker, gates, semaphores   2,634      -415.8      11 gates and 20 buffers over 516 um
   mm_ready to the matmul reader           1,475      -331.1      19 buffers to 1,100 register bits
   mm_rel_slot to the semaphore table      16         -215.1      13 gates after a 470 ps input
   ======================================  =========  ==========  ====================================

.. code-block:: text

   u_chunker.row_port_q[0] -> u_chunker.row_index_q[2]  slack -415.8  logic 389.5  buffers 766.3  wire 112.4
   mm_ready                -> u_mm_reader.pair_data     slack -331.1  logic 106.2  buffers 536.1  wire  94.3
   mm_rel_slot             -> u_sem_table.quota_q       slack -215.1  logic 481.2  buffers  88.7  wire  49.2

The chunker's decision drives the enables of 4,096 bits of pending rows and
pair queue along the whole north band and loops back into its own row queue
in the same cycle. The matmul ready input fans out to the reader's pair and
row registers. The release input runs the whole semaphore update. The RTL
is being changed so that each of these is registered before it fans out.
The top's own check also failed on 28 unconstrained endpoints: the
partitions' tied scan outputs and their reset pins, which have no timing arc
in the partition view.
