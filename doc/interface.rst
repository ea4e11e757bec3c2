Dorado-OFM interface
====================

``dorado_ofm`` takes ODU words from the OTN switch on its west edge, hands
66-bit blocks to the FlexE shim on its east edge, and is set up over APB on a
clock of its own. Its ports and registers are listed below, with the outcome
wherever requests meet on one address or resource. The behaviour behind the
ports is given in the Dorado-OFM specification.

Ports
-----

=========================== ===== =========== =======================================================
Port                        Dir   Clock       Function
=========================== ===== =========== =======================================================
``clk``                     in    --          core clock, 1.0 GHz
``rst_n``                   in    async       core reset, active low
``rx_valid[7:0]``           in    ``clk``     word valid per lane
``rx_client[8*CW-1:0]``     in    ``clk``     client number per lane, lane i at [CW*i +: CW]
``rx_data[511:0]``          in    ``clk``     ODU word per lane, lane i at [64*i +: 64]
``tx_valid``                out   ``clk``     eight blocks on ``tx_block``
``tx_ready``                in    ``clk``     the shim takes the blocks
``tx_block[527:0]``         out   ``clk``     66-bit block per lane, lane i at [66*i +: 66]
``tx_slot_group[3:0]``      out   ``clk``     slot group of the blocks, 0 to 9
``tx_calendar``             out   ``clk``     calendar with which the blocks were mapped
``pclk``                    in    --          APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                 in    async       APB reset, active low
``apb_addr[11:0]``          in    ``pclk``    byte address
``apb_sel``                 in    ``pclk``    select
``apb_enable``              in    ``pclk``    access phase
``apb_write``               in    ``pclk``    write
``apb_wdata[31:0]``         in    ``pclk``    write data
``apb_rdata[31:0]``         out   ``pclk``    read data, valid with ``apb_ready``
``apb_ready``               out   ``pclk``    access complete
``apb_slverr``              out   ``pclk``    access refused, with ``apb_ready``
``apb_irq``                 out   ``pclk``    interrupt, level
``scan_en``                 in    --          scan shift enable
``scan_mode``               in    --          test mode: reset bypass, clock gates open
``scan_in[15:0]``           in    --          chain inputs
``scan_out[15:0]``          out   --          chain outputs
=========================== ===== =========== =======================================================

A word enters on ``rx_valid[i]`` in any cycle; there is no backpressure. A
client's words in one cycle are taken in ascending lane order. A word whose
client number is ``CLIENTS`` or more is ignored and counted nowhere. Lane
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
ignore writes. A write to a read-only register is ignored and a read of
``CONTROL`` returns 0, both without an error. An access to an address not
listed completes with ``apb_slverr``, as does any access while the core is in
reset.

============== =================== ====== =====================================================
Address        Name                Access Fields
============== =================== ====== =====================================================
0x000          ``ID``              RO     ``0x4F464D01``
0x004          ``CONFIG``          RO     [7:0] ``CLIENTS``, [15:8] ``POOL_DEPTH``,
                                          [23:16] ``FIFO_DEPTH``
0x008          ``CONTROL``         WO     [0] write 1 to request a calendar switch
0x00C          ``STATUS``          RO     [0] active calendar, [1] switch pending,
                                          [2] calendar 0 list built, [3] calendar 1 list built;
                                          both lists read as built after reset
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
0x200 + 4s     ``CAL0[s]``         RW     [CW-1:0] client, [7] slot assigned; s = 0 to 79;
                                          a client number of ``CLIENTS`` or more leaves the
                                          slot unassigned
0x400 + 4s     ``CAL1[s]``         RW     as ``CAL0``
0x600 + 4c     ``WORDS[c]``        RO     words accepted by the writer, wrapping
0x680 + 4c     ``DROPS[c]``        RO     words dropped by the writer, wrapping; a word that
                                          the full pool drops counts only in ``POOL_DROPS``
                                          and ``WORDS[c]`` and sets ``IRQ_STATUS[2]``, not [0]
0x700 + 4c     ``UNDERFLOWS[c]``   RO     fill blocks sent, wrapping
0x780          ``POOL_DROPS``      RO     words dropped because the write pool was full
============== =================== ====== =====================================================

``c`` runs from 0 to ``CLIENTS``-1. ``apb_irq`` is the OR of the bits set in
both ``IRQ_STATUS`` and ``IRQ_ENABLE``.

APB access
----------

Every register is held in the core domain, so every access crosses from
``pclk`` to ``clk`` and back. The APB side captures the access and raises a
request, the core performs it in one ``clk`` cycle and raises an acknowledge,
and the APB side completes the access once the acknowledge has returned. The
request and the acknowledge are four-phase levels, each passed through a
two-flop synchronizer. Edges below are counted from E1, the first rising edge
of ``pclk`` at which ``apb_sel`` and ``apb_enable`` are both high.

=============================== =============================================================
Edge                            Event
=============================== =============================================================
E1                              address, direction and write data captured
E2                              request raised
E2 to E3                        request synchronized into ``clk`` in two edges, access
                                performed in the next ``clk`` cycle and acknowledge raised,
                                all within four ``clk`` cycles of E2
E3, E4                          acknowledge synchronized into ``pclk``
E5                              ``apb_ready`` raised with ``apb_rdata`` and ``apb_slverr``,
                                request dropped
E6                              transfer complete
=============================== =============================================================

At the nominal clocks four ``clk`` cycles are shorter than one ``pclk`` cycle,
so an access to the running core has five wait states and, with its setup
phase, takes seven ``pclk`` cycles (70 ns). ``clk`` must run at least twice as
fast as ``pclk``. Below 1.0 GHz the acknowledge can miss E3 and the access
takes longer, so you must wait for ``apb_ready`` rather than count cycles. A
refused access takes the same time as any other.

A write has taken effect in the core before ``apb_ready`` rises, and a read
returns the value that the register held in the ``clk`` cycle of the access.
``apb_rdata`` is valid only while ``apb_ready`` is high, and it carries no data
when ``apb_slverr`` is set.

The next access can follow at once. The APB side takes a new request only after
the previous acknowledge has returned low, which at the nominal clocks happens
before the next access phase, so back-to-back accesses add no wait state.

``apb_irq`` is formed in the core and passed through a two-flop synchronizer,
so it follows a change of ``IRQ_STATUS`` or ``IRQ_ENABLE`` about two ``pclk``
cycles later.

Requests that meet
------------------

================================================================ ===============================================
Case                                                             Outcome
================================================================ ===============================================
write to the active calendar                                     refused with ``apb_slverr``, no change
write to either calendar while a switch is pending               refused with ``apb_slverr``, no change
switch request while one is pending                              refused with ``apb_slverr``
switch request while the inactive calendar's list is being built refused with ``apb_slverr``
calendar write while its list is being built                     accepted; the build restarts
counter read while the counter counts                            the value before or after the count of that
                                                                 cycle; no count is lost
``IRQ_STATUS`` clear in the cycle an event sets a bit            the bit stays set
``POOL_PEAK`` write in a cycle with a higher occupancy           the register takes the new occupancy
client setup change while the client runs                        enable takes effect as described under client
                                                                 start and stop; a nominal count is used for the
                                                                 next count fixed after the write
word for a client that is disabled, armed or beyond its reach    dropped and counted in ``DROPS[c]``
APB access while the core is in reset                            completes with ``apb_slverr``, at the times
                                                                 given under Resets
================================================================ ===============================================

Note that a slot list takes up to 200 ``clk`` cycles to build after a calendar
write, which is about three accesses. Before you request a switch, poll
``STATUS`` until the list of the inactive calendar is built, to avoid a refused
request.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-flop synchronizer, and the
flops behind it take it synchronously, so ``clk`` must run while ``rst_n`` is
low and ``pclk`` while ``presetn`` is low. Each reset must stay asserted for at
least one cycle of its own clock. The outputs of a domain reach their
reset values within two rising edges of its clock after its reset is asserted.
Each reset also reaches the other domain through a reset synchronizer, and the
register handshake there takes it through two more flops.

.. list-table::
   :header-rows: 1
   :widths: 26 10 32 32

   * - Port
     - Reset value
     - Core in reset
     - APB domain in reset
   * - ``rx_valid``, ``rx_client``, ``rx_data``
     - --
     - ignored, and the words are neither stored nor counted
     - taken as normal
   * - ``tx_ready``
     - --
     - ignored
     - taken as normal
   * - ``tx_valid``
     - 0
     - low, so no transfer happens
     - as normal, because the core keeps mapping
   * - ``tx_block``, ``tx_slot_group``, ``tx_calendar``
     - 0
     - 0
     - as normal
   * - ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``,
       ``apb_wdata``
     - --
     - from the third ``pclk`` edge after ``rst_n`` falls, each access
       completes after one wait state with ``apb_slverr`` and never reaches
       the core
     - ignored, and no access completes
   * - ``apb_ready``
     - 0
     - high for one cycle with each access
     - low
   * - ``apb_slverr``
     - 0
     - high with ``apb_ready``
     - low
   * - ``apb_rdata``
     - 0
     - 0, but for a read that completes as normal at the first or second
       ``pclk`` edge after ``rst_n`` falls
     - 0
   * - ``apb_irq``
     - 0
     - low within three ``pclk`` cycles, because ``IRQ_STATUS`` and
       ``IRQ_ENABLE`` are cleared
     - low
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - --
     - not affected
     - not affected
   * - ``scan_out``
     - none outside scan shift
     - not affected
     - not affected

When both domains are in reset, the ports behave as with the core in reset,
except that ``apb_ready`` stays low and no access completes. If ``presetn``
is released first, an access sampled at the first ``pclk`` edge after the APB
side leaves reset takes two more wait states before its ``apb_slverr``, and one
sampled at the second edge one more.

From the cycle in which the core leaves reset it grants slot groups whenever it
has credit. All clients are disabled, both calendars are unassigned and
calendar 0 is active, so every lane carries idle blocks, with ``tx_calendar``
at 0, until you set up the clients and switch to a programmed calendar. The
APB side sees the release four or five ``pclk`` edges after ``rst_n`` rises,
and an access sampled up to that edge still completes with ``apb_slverr``. The
core then takes a request only once it has seen the request line low, so an
access refused during the reset is never performed afterwards.

For an access that has not completed when ``rst_n`` is asserted, or that is
sampled at either of the next two ``pclk`` edges, ``apb_ready`` is raised with
``apb_slverr`` at the third ``pclk`` edge after ``rst_n`` falls. An access that
the core acknowledged before the reset can instead complete as normal at the
first or second edge. Any write that the core performed is cleared with the
rest of its registers.

While the APB domain is in reset, the core keeps mapping with its registers
unchanged and drops a half-finished request. A write cut off by ``presetn``
may therefore have been performed or not, and you must check the state that it
was meant to change. The APB side leaves reset two or three ``pclk`` edges
after ``presetn`` rises, and ``apb_irq`` then follows the core's interrupt
status again after its synchronizer.
