=====================================
Run p1: partition CRC chain
=====================================

The first placement of ``a2a_port`` missed ``core_clk`` by 608 ps at 627
endpoints. Every failing path ran through a CRC-32 step.

.. code-block:: text

   u_rx_parser.dec_word_q[121] -> u_rx_parser.crc_q[13]   slack -620.5   35 gates   logic 1387 ps
   u_frame_builder.crc_q[28]   -> u_tx_fifo.entry_q[9][5]  slack -598.3   40 gates   logic 1380 ps

The step was written as a loop over 128 bits, one shift and conditional XOR
per bit. Synthesis kept most of that chain instead of reducing each result
bit to one parity tree. The step was rewritten as parities over masks that
are computed at elaboration from the serial form, and a random comparison
over 2,000 words showed both forms equal. Each result bit is now a balanced
tree of XOR gates about seven levels deep.

.. table:: Before and after

   ========  =============  ================
   run       WNS (ps)       failing endpoints
   ========  =============  ================
   p1        -607.8         627
   p2        +66.9          0
   ========  =============  ================

Run p2 also carries the clock gates of section ``s1_cell_counts``.
