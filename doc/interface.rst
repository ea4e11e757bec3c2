Dorado-OFM interface
====================

This page lists every port and register of ``dorado_ofm`` and says what
happens when requests meet on one address or resource. Behaviour behind the
ports is in the specification (doc/specification.rst).

Ports
-----

===================== ===== =========== =======================================================
Port                  Dir   Clock       Function
===================== ===== =========== =======================================================
``clk``               in    --          core clock, 1.0 GHz
``rst_n``             in    async       core reset, active low
``rx_valid[7:0]``     in    ``clk``     word valid per lane
``rx_client[8*CW-1:0]`` in  ``clk``     client number per lane, lane i at [CW*i +: CW]
``rx_data[511:0]``    in    ``clk``     ODU word per lane, lane i at [64*i +: 64]
``tx_valid``          out   ``clk``     eight blocks on ``tx_block``
``tx_ready``          in    ``clk``     the shim takes the blocks
``tx_block[527:0]``   out   ``clk``     66-bit block per lane, lane i at [66*i +: 66]
``tx_slot_group[3:0]`` out  ``clk``     slot group of the blocks, 0 to 9
``tx_calendar``       out   ``clk``     calendar with which the blocks were mapped
``pclk``              in    --          APB clock, 100 MHz, asynchronous to ``clk``
``presetn``           in    async       APB reset, active low
``apb_addr[11:0]``    in    ``pclk``    byte address
``apb_sel``           in    ``pclk``    select
``apb_enable``        in    ``pclk``    access phase
``apb_write``         in    ``pclk``    write
``apb_wdata[31:0]``   in    ``pclk``    write data
``apb_rdata[31:0]``   out   ``pclk``    read data, valid with ``apb_ready``
``apb_ready``         out   ``pclk``    access complete
``apb_slverr``        out   ``pclk``    access refused, with ``apb_ready``
``apb_irq``           out   ``pclk``    interrupt, level
``scan_en``           in    --          scan shift enable
``scan_mode``         in    --          test mode: reset bypass, clock gates open
``scan_in[15:0]``     in    --          chain inputs
``scan_out[15:0]``    out   --          chain outputs
===================== ===== =========== =======================================================

A word enters on ``rx_valid[i]`` in any cycle; there is no backpressure. Lane
i of ``tx_block`` is slot 8g+i of slot group g = ``tx_slot_group``. Blocks
leave in calendar order, one slot group per transfer, and a transfer happens on
``tx_valid && tx_ready``. While ``tx_valid`` is high and ``tx_ready`` low, the
outputs hold.

Blocks
~~~~~~

Bits [65:64] of a block are the sync header and bits [63:0] its payload.

=========== ======= ==================================================================
Block       Header  Payload
=========== ======= ==================================================================
data        ``01``  the client's ODU word
idle        ``10``  ``0x1E`` in [63:56], zeros below; sent for stuff positions, slots
                    without a client and disabled clients
control     ``10``  ``0x4B`` in [63:56], client number in [55:48], Cn(n+1) in [44:32],
                    ``0x5`` in [31:28], zeros elsewhere
fill        ``10``  ``0x1E`` in [63:56], ``0x1E`` in each 7-bit field of [55:0]
=========== ======= ==================================================================

Registers
---------

Registers are 32 bits wide at word addresses. Fields not listed read 0 and
ignore writes. An access to an address not listed completes with
``apb_slverr``, as does any access while the core is in reset.

============== =================== ====== =====================================================
Address        Name                Access Fields
============== =================== ====== =====================================================
0x000          ``ID``              RO     ``0x4F464D01``
0x004          ``CONFIG``          RO     [7:0] ``CLIENTS``, [15:8] ``POOL_DEPTH``,
                                          [23:16] ``FIFO_DEPTH``
0x008          ``CONTROL``         WO     [0] write 1 to request a calendar switch
0x00C          ``STATUS``          RO     [0] active calendar, [1] switch pending,
                                          [2] calendar 0 list built, [3] calendar 1 list built
0x010          ``IRQ_STATUS``      W1C    [0] word dropped, [1] underflow, [2] pool full,
                                          [3] switch done
0x014          ``IRQ_ENABLE``      RW     same bits as ``IRQ_STATUS``
0x018          ``POOL_PEAK``       RW     [7:0] highest write pool occupancy since the last
                                          write to this register; any write clears it
0x01C          ``ROUND``           RO     [15:0] round of the latest grant
0x100 + 4c     ``CLIENT_SETUP[c]`` RW     [12:0] nominal count for calendar 0, [25:13] nominal
                                          count for calendar 1, [31] enable
0x180 + 4c     ``CLIENT_COUNT[c]`` RO     [12:0] Cn of the period being read,
                                          [28:16] Cn of the next period
0x200 + 4s     ``CAL0[s]``         RW     [CW-1:0] client, [7] slot assigned; s = 0 to 79
0x400 + 4s     ``CAL1[s]``         RW     as ``CAL0``
0x600 + 4c     ``WORDS[c]``        RO     words placed in the store, wrapping
0x680 + 4c     ``DROPS[c]``        RO     words dropped, wrapping
0x700 + 4c     ``UNDERFLOWS[c]``   RO     fill blocks sent, wrapping
0x780          ``POOL_DROPS``      RO     words dropped because the write pool was full
============== =================== ====== =====================================================

``c`` runs from 0 to ``CLIENTS``-1. ``apb_irq`` is the OR of the bits set in
both ``IRQ_STATUS`` and ``IRQ_ENABLE``.

Requests that meet
------------------

======================================================= ===============================================
Case                                                    Outcome
======================================================= ===============================================
write to the active calendar                            refused with ``apb_slverr``, no change
write to either calendar while a switch is pending      refused with ``apb_slverr``, no change
switch request while one is pending                     refused with ``apb_slverr``
switch request while the inactive calendar's list is    refused with ``apb_slverr``
being built
calendar write while its list is being built            accepted; the build restarts
counter read while the counter counts                   the value before or after the count of that
                                                        cycle; no count is lost
``IRQ_STATUS`` clear in the cycle an event sets a bit   the bit stays set
``POOL_PEAK`` write in a cycle with a higher occupancy  the register takes the new occupancy
client setup change while the client runs               enable takes effect as described under client
                                                        start and stop; a nominal count is used at the
                                                        next derivation that needs it
word for a client that is disabled, armed or beyond     dropped and counted in ``DROPS[c]``
its reach
APB access while the core is in reset                   completes at once with ``apb_slverr``
======================================================= ===============================================
