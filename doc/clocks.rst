Clock and reset plan
====================

The engine has seven clock domains. The 25 MHz board reference feeds three
PLLs, one for the core and one for the transmit gearing of each link, and
clocks a small ref domain that starts and watches the link gearing. Each
link's receive side runs from the clock that its partner forwards, and the
SPI port from its own SCK. Every domain has its own reset, and every signal
that passes between domains goes through one of the synchronizers of
``rtl/common/sync.sv`` or a link FIFO.

Clocks
------

+----------------+-----------+---------------------------------------+---------------------------------+---------------------------------+
| Clock          | Frequency | Source and settings                   | Buffers                         | Clocks                          |
+================+===========+=======================================+=================================+=================================+
| ``ref_clk``    | 25 MHz    | pin A12 (PCLKT0_0), LVCMOS33          | global (DCCA); CLKI of the PLLs | reset synchronizer, clock       |
|                |           |                                       |                                 | monitors, transmit start-up     |
+----------------+-----------+---------------------------------------+---------------------------------+---------------------------------+
| ``clk`` (core) | 93.75 MHz | PLL at EHXPLL_UL (X1/Y4): CLKI_DIV 4, | global (DCCA)                   | everything between the link     |
|                |           | CLKFB_DIV 15, CLKOP_DIV 8, feedback   |                                 | FIFOs, and the core side of     |
|                |           | from CLKOP; phase detector 6.25 MHz,  |                                 | each FIFO                       |
|                |           | VCO 750 MHz                           |                                 |                                 |
+----------------+-----------+---------------------------------------+---------------------------------+---------------------------------+
| host transmit  | 300 MHz   | PLL at EHXPLL_LL (X2/Y94): CLKI_DIV   | ECLKSYNCB onto bank 6 ECLK0     | ODDRX2F of the ten host         |
| edge clock     |           | 1, CLKFB_DIV 12, CLKOP_DIV 2,         |                                 | outputs                         |
|                |           | feedback from CLKOP; phase detector   |                                 |                                 |
|                |           | 25 MHz, VCO 600 MHz                   |                                 |                                 |
+----------------+-----------+---------------------------------------+---------------------------------+---------------------------------+
| host           | 150 MHz   | CLKDIVF ÷2 of the host transmit edge  | global (DCCA)                   | ODDRX2F words, transmit         |
| ``tx_sclk``    |           | clock                                 |                                 | serializer, read side of the    |
|                |           |                                       |                                 | transmit FIFO                   |
+----------------+-----------+---------------------------------------+---------------------------------+---------------------------------+
| line transmit  | 300 MHz   | PLL at EHXPLL_LR (X124/Y94), as the   | ECLKSYNCB onto bank 3 ECLK0     | ODDRX2F of the ten line         |
| edge clock     |           | host                                  |                                 | outputs                         |
+----------------+-----------+---------------------------------------+---------------------------------+---------------------------------+
| line           | 150 MHz   | CLKDIVF ÷2 of the line transmit edge  | global (DCCA)                   | as the host                     |
| ``tx_sclk``    |           | clock                                 |                                 |                                 |
+----------------+-----------+---------------------------------------+---------------------------------+---------------------------------+
| host receive   | 300 MHz   | forwarded clock on pin H2 (PCLKT6_0)  | ECLKSYNCB onto bank 6 ECLK1     | IDDRX2F of the nine host        |
| edge clock     |           |                                       |                                 | inputs                          |
+----------------+-----------+---------------------------------------+---------------------------------+---------------------------------+
| host           | 150 MHz   | CLKDIVF ÷2 of the host receive edge   | global (DCCA)                   | IDDRX2F words, training,        |
| ``rx_sclk``    |           | clock                                 |                                 | decoder, write side of the      |
|                |           |                                       |                                 | receive FIFO                    |
+----------------+-----------+---------------------------------------+---------------------------------+---------------------------------+
| line receive   | 300 MHz   | forwarded clock on pin H25 (PCLKT3_0) | ECLKSYNCB onto bank 3 ECLK1     | IDDRX2F of the nine line        |
| edge clock     |           |                                       |                                 | inputs                          |
+----------------+-----------+---------------------------------------+---------------------------------+---------------------------------+
| line           | 150 MHz   | CLKDIVF ÷2 of the line receive edge   | global (DCCA)                   | as the host                     |
| ``rx_sclk``    |           | clock                                 |                                 |                                 |
+----------------+-----------+---------------------------------------+---------------------------------+---------------------------------+
| ``spi_sck``    | < 25 MHz  | pin D13 (PCLKT1_0), LVCMOS33          | global (DCCA)                   | SPI shifter on the rising edge, |
|                |           |                                       |                                 | MISO register on the falling    |
|                |           |                                       |                                 | edge                            |
+----------------+-----------+---------------------------------------+---------------------------------+---------------------------------+

Both images have this clock plan. The PLLs, edge clocks and clock pins do
not depend on the replay window, and ``make identity-pins WINDOW=128``
compares them in the routed upgrade image with the shipping release's
census (see the pin and bank plan).

The PLL instances are in ``rtl/top/tse_clocks.sv`` and the edge clocks and
dividers in ``rtl/link/link_io.sv``. The design uses 3 of the 4 PLLs, all
4 CLKDIVF, 4 of the 10 ECLKSYNCB and 7 of the 56 global buffers (run 7t), so
a further divided clock would need a different structure. The PLL
instances set no charge-pump or loop-filter attributes, so those are the
tools' defaults, which have not been checked against hardware.

The LPF gives a frequency only to ref_clk, spi_sck and the two forwarded
clocks. nextpnr derives the rest from the PLL and CLKDIVF settings while
packing (93.8 MHz for the core, 300 MHz for every edge clock and 150 MHz for
every SCLK), and the sign-off runs time every one of them.

Resets
------

Every reset comes from rst_n, from a PLL's lock, from the clock monitor of a
link or from CS_n. In the core and transmit domains a reset asserts and
releases on the clock (``reset_sync``, ``reset_sync_n``), so it can never race a memory write.
The receive and SPI domains reset asynchronously and release on their
clock, because their clocks can stop.

+--------------+----------------------------------------+----------------------------------------+------------------------------------------------+
| Reset        | Asserted                               | Released                               | Resets (and keeps)                             |
+==============+========================================+========================================+================================================+
| ``ref_rst``  | rst_n low, through a three-flop        | three ref cycles after rst_n rises;    | the clock monitors and the transmit start-up   |
|              | ``reset_sync_n``; asserted from        | the chain starts asserted, so it also  | of both links, which in turn reset the link    |
|              | configuration                          | covers the first cycles after          | domains                                        |
|              |                                        | configuration                          |                                                |
+--------------+----------------------------------------+----------------------------------------+------------------------------------------------+
| ``core_rst`` | rst_n low or the core PLL unlocked,    | three core cycles after both are       | every frame in flight, the epoch state (scrub  |
|              | through a three-flop ``reset_sync_n``; | clear                                  | of 1,024 cycles, with the receive ports        |
|              | asserted from configuration            |                                        | dropping and counting frames, XOFF on both     |
|              |                                        |                                        | links and the register bus busy), control and  |
|              |                                        |                                        | configuration registers, and a flush of both   |
|              |                                        |                                        | FIFOs of each link. It keeps key rows, send    |
|              |                                        |                                        | counters, replay entries, classifier tables,   |
|              |                                        |                                        | statistics, drop counters, the sender          |
|              |                                        |                                        | identifier and the SPI port's core side        |
+--------------+----------------------------------------+----------------------------------------+------------------------------------------------+
| ``tx_rst``   | ``ref_rst``, or the transmit PLL       | 1 µs (25 ref cycles) after the PLL     | the transmit serializer and the read side of   |
|              | unlocked (lock through two ref flops), | locks, then the edge-clock stop and    | the transmit FIFO, which is flushed as a unit; |
|              | then through a three-flop              | divider-reset sequence (15 ref         | the frame in progress ends with ABORT. Keys    |
|              | ``reset_sync`` on ``tx_sclk``          | cycles), then three ``tx_sclk`` cycles | and counters are in other domains              |
+--------------+----------------------------------------+----------------------------------------+------------------------------------------------+
| ``rx_rst``   | ``ref_rst``, or fewer than two edges   | the clock has run for 10 µs (250 ref   | training, decoder and the write side of the    |
|              | of the divided receive clock in a      | cycles), then the stop and reset       | receive FIFO, which is flushed as a unit;      |
|              | 1 µs window, at once through           | sequence, then three ``rx_sclk``       | the receiver unlocks and retrains, and a       |
|              | ``reset_async``                        | cycles                                 | partly written frame ends bad                  |
+--------------+----------------------------------------+----------------------------------------+------------------------------------------------+
| SPI clear    | CS_n high, asynchronously              | when CS_n falls, at least 20 ns before | the bit counter, shift register, reply         |
|              |                                        | the first rising SCK edge (no          | register and MISO register. It keeps the       |
|              |                                        | synchronizer, since SCK is idle)       | request and status toggles and the held        |
|              |                                        |                                        | address and data                               |
+--------------+----------------------------------------+----------------------------------------+------------------------------------------------+
| gearing      | ``eclk_stop`` and ``divider_reset``    | step 14 of the sequence                | ECLKSYNCB stops the edge clock in steps 0 to   |
|              | from the ref domain, steps 0 to 9 and  |                                        | 9, and CLKDIVF, IDDRX2F and ODDRX2F are held   |
|              | 3 to 6 of the start-up sequence        |                                        | in steps 3 to 6, so the divider restarts in    |
|              |                                        |                                        | step with the edge clock                       |
+--------------+----------------------------------------+----------------------------------------+------------------------------------------------+

Each link has its own ``tx_rst`` and ``rx_rst``. A board reset (rst_n)
therefore resets every domain except the SPI shifter.
A core reset alone leaves the links trained, and a link reset alone leaves
the core running. The link FIFOs are reset by neither: their pointers are
cleared only by the flush handshake, which holds both sides first (see the
crossings below).

Clock crossings
---------------

Every crossing is listed here, and ``flow/cdc.py`` checks the routed
netlist against the same list (``make cdc`` after a sign-off run): a
register input fed from another clock that matches no entry fails. The gray
bound is the skew between the bits of a pointer or count, which must stay
below one period of the destination clock. The held bound is the settling
of a held bus before its handshake can act on it.

+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| Signal                                                | From → to            | Synchronizer                 | Bound or rule                  |
+=======================================================+======================+==============================+================================+
| receive FIFO write pointer and frames written         | ``rx_sclk`` → core   | gray code, two flops a bit   | gray                           |
|                                                       |                      | (``link_fifo``)              |                                |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| receive FIFO read pointer and frames taken            | core → ``rx_sclk``   | gray code, two flops a bit   | gray                           |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| transmit FIFO write pointer and frames written        | core → ``tx_sclk``   | gray code, two flops a bit   | gray                           |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| transmit FIFO read pointer and frames taken           | ``tx_sclk`` → core   | gray code, two flops a bit   | gray                           |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| receive drop count, transmit cut count                | ``rx_sclk``,         | gray code, two flops a bit   | gray                           |
|                                                       | ``tx_sclk`` → core   | (``link_events``)            |                                |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| FIFO flush hold and clear, and acknowledges           | core ↔ link domain   | level, two flops each way    | the controller waits for each  |
|                                                       |                      | (``link_flush``)             | acknowledge before its next    |
|                                                       |                      |                              | step                           |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| receiver lock and partner lock                        | ``rx_sclk`` → core,  | level, two flops             | levels that change rarely      |
|                                                       | ``tx_sclk``          |                              |                                |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| partner's XOFF                                        | ``rx_sclk`` →        | level, two flops, reset      | XOFF acts on words, and the    |
|                                                       | ``tx_sclk``          | value 1 (``u_tx_pause``)     | 32-word rule absorbs the delay |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| receive buffer XOFF request                           | ``rx_sclk`` →        | level, two flops             | as above                       |
|                                                       | ``tx_sclk``          | (``u_tx_buffer``)            |                                |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| core XOFF request                                     | core → ``tx_sclk``   | level, two flops             | as above                       |
|                                                       |                      | (``u_tx_request``)           |                                |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| receive clock monitor toggle                          | ``rx_sclk`` → ref    | divided by 32, three flops   | at least two edges in a 1 µs   |
|                                                       |                      | (``u_toggle``)               | window                         |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| transmit PLL lock                                     | PLL → ref            | two flops (``u_lock``)       | level                          |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| receive domain reset request                          | ref → ``rx_sclk``    | ``reset_async``, two flops,  | asynchronous assertion         |
|                                                       |                      | then five copies             |                                |
|                                                       |                      | (``link_reset_copies``)      |                                |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| transmit domain reset request                         | ref → ``tx_sclk``    | ``reset_sync``, three flops  | synchronous assertion          |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| edge-clock stop and divider reset                     | ref → gearing        | none                         | applied while the edge clock   |
|                                                       |                      |                              | is stopped                     |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| rst_n and core PLL lock                               | pin → ref and core   | ``reset_sync_n``, two flops  | synchronous assertion          |
|                                                       |                      | for each level, then their   |                                |
|                                                       |                      | merge in a third             |                                |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| SPI request toggle, held address, data and write flag | ``spi_sck`` → core   | toggle, two flops            | held: the bus holds for 16 SCK |
|                                                       |                      | (``spi_port``)               | periods or more                |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| SPI status toggle                                     | ``spi_sck`` → core   | toggle, two flops            | one per read                   |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| SPI done toggle with held response                    | core → ``spi_sck``   | toggle, two flops            | held: six SCK periods (I/O     |
|                                                       |                      |                              | timing, Read turnaround)       |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+
| SPI busy level                                        | core → ``spi_sck``   | level, two flops             | sampled once per read          |
+-------------------------------------------------------+----------------------+------------------------------+--------------------------------+

Crossing structure
~~~~~~~~~~~~~~~~~~

A signal that enters a synchronizer must come straight from a flip-flop of
its own clock. Logic in front of the synchronizer can glitch while its inputs
change, and the first synchronizer flop can capture the glitch. For example,
a flush hold request decoded from the 3-bit state of ``link_flush_ctrl`` is
low in both S_RELEASE (101) and S_RUN (000), but can pulse high between them
if the state passes through 001 or 100. A gray pointer follows the same rule
for each of its bits, because a binary count converted to gray code by logic
in front of the synchronizer can change several bits at once. So the flush
requests leave ``link_flush_ctrl`` from flip-flops, the XOFF terms of each
link are merged in a register of their own domain before they cross, and
rst_n and the core PLL lock each have their own synchronizer in
``reset_sync_n``, merged only after it.

``flow/cdc_struct.py`` checks this on the synthesized netlist
(``make crossings``, in CI). It finds the crossings from the structure of the
netlist and uses names only to report them and to match them with the list
that ``flow/cdc.py`` keeps. We trace the clock of every flip-flop, block RAM,
distributed RAM and I/O register back through DCCA, ECLKSYNCB and CLKDIVF to
an input pad or a PLL output. A divided clock stays in the group of its edge
clock, because the two are in phase, and the groups take their names from
``flow/tse.sdc``. A clock that meets any other cell on the way back (a LUT or
a flip-flop), or that is constant, cannot be traced and fails the check.

The fan-in of every data, enable and reset input is then followed through
LUT4, CCU2C, PFUMX, L6MUX21, DELAYF and the read address of distributed RAM,
back to the registers, input ports and hard-block outputs that feed it. An
input that is reached from a register of another clock group is a crossing.
Input ports and hard-block outputs (the LOCK pin of each PLL) are not clock
domains. The report lists the hard-block outputs as allowed sources.

+----------------------------------+----------------------------------------------------------+
| Kind of crossing                 | Rule                                                     |
+==================================+==========================================================+
| level or toggle (``sync_bit``)   | the input net is driven by a flip-flop of the source     |
|                                  | clock                                                    |
+----------------------------------+----------------------------------------------------------+
| gray pointer or count            | each bit is driven by a flip-flop of the source clock    |
+----------------------------------+----------------------------------------------------------+
| held bus (SPI)                   | logic is allowed, because the bus is stable before its   |
|                                  | handshake is seen, and is reported as for resets         |
+----------------------------------+----------------------------------------------------------+
| reset request, edge-clock stop   | logic is allowed, and the report counts the inputs fed   |
| and divider reset                | through logic and names their source registers           |
+----------------------------------+----------------------------------------------------------+
| any input on no documented entry | fails, whatever drives it                                |
+----------------------------------+----------------------------------------------------------+

The check also fails when a documented crossing is not found, when the
netlist is missing or has no flip-flops, and when it holds a cell type that
the check does not model. ``make crossings-selftest`` synthesizes the small
designs of ``tests/cases/cdc_struct`` with one planted fault each (a decoded
request, a gray code made by logic, a gated clock, an undocumented crossing)
and fails unless the check names every fault. ``make cdc`` runs the same
check on the synthesized netlist of the routed run.

The pulse synchronizer ``sync_pulse`` of ``rtl/common/sync.sv`` is not used
at the top level. No multicycle path is set, and the one false path inside
a clock domain is the hold check from the CS_n pin, whose reason and
testbench check are in the I/O timing budgets (Management SPI). That false
path is in ``flow/tse.sdc``, which only OpenSTA reads. The LPF has no BLOCK
or multicycle statement, because nextpnr reads them without applying them.

Hold timing of these crossings and the gray and held bounds are checked on a
routed run by ``make sta`` and ``make cdc``. No record of either on the
current design is kept in ``runs/`` yet, so the bounds are not shown to hold
in routed delays.
