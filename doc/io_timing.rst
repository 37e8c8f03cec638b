I/O timing budgets
==================

Every external interface of the engine has a budget here: the period or
window it must fit, each contribution to it, and the margin that is left.
nextpnr-ecp5 does not time paths to and from pins against the board, so
these budgets are worked by hand, and the sign-off timing checks the SPI
budgets on every route (Management SPI). They are worked from three kinds
of figure:

* delays of the I/O cells from the Trellis timing database for speed grade 8
  (the ``IOLOGIC`` and ``PIO`` cells), given as the largest of its three
  corner values;
* routed delays, which change from run to run because place and route does
  not see these budgets. The SPI budgets take theirs from the image of
  release 1.3 (seed 2 of the release run of 2fe6c84, OpenSTA on nextpnr's
  SDF, ``make spi-delays`` and ``make cdc``; ``runs/pnr/run21.md``); the
  other budgets take theirs from the nextpnr log of run 7t (seed 7,
  timing-driven placement, router1, netlist of 49f4d52; ``runs/pnr/run7.md``);
* assumed figures, marked *assumed* in the tables, each with the reason.
  Where the ECP5 and ECP5-5G Family Data Sheet or the ECP5 and ECP5-5G
  High-Speed I/O Interface technical note gives a figure it is cited by
  section. The primitive sections of the technical note (DELAYF, IDDRX2F,
  ODDRX2F, ECLKSYNCB, CLKDIVF) could not be retrieved, so the DELAYF step of
  25 ps remains an assumption (README, known issue 10).

Positive margins are needed everywhere. A budget whose margin rests on an
assumed figure is only as good as that figure, and the last section lists
what must be confirmed before hardware.

LVDS receive eye
----------------

Both links receive the same way. The partner sends its clock edge-aligned
with the data, 600 Mb/s on every lane, so one unit interval (UI) is
1,666.7 ps. The forwarded clock enters on the bank's PCLK pin and drives the
edge clock through ECLKSYNCB with no phase shift. Each of the nine lanes
passes its own DELAYF before its IDDRX2F, and the training (specification,
Training and lock) steps all nine delays together over the 128 taps, records
for each lane the longest run of taps on which the training cycle repeats
cleanly for 256 words, and sets each lane to the middle of its own run.

The delay therefore absorbs every static offset between the clock and a
lane, whether it comes from the partner, the board or the device, and only
what varies after training or within a run of words has to fit in the eye.
With the assumed 25 ps step the range is 128 × 25 = 3,200 ps, or 1.92 UI.
A whole eye and both of its edges fit in any window of the delay range that
is at least one UI plus the eye wide, which 3,200 ps is for any eye up to
1,533 ps. If the real step were below 13 ps, the range would be less than a
UI and a lane could lock on the truncated end of an eye. The training would
still lock, but with less margin on one side than this budget assumes.

+------------------------------------------------+---------+---------------------------------------------------+
| Contribution                                   | ps      | Source                                            |
+================================================+=========+===================================================+
| Unit interval at 600 Mb/s                      | 1,666.7 | specification, Link format                        |
+------------------------------------------------+---------+---------------------------------------------------+
| IDDRX2F capture window (setup 284, hold 98)    | −382    | Trellis timing database, IDDRX2F, DI to ECLK      |
+------------------------------------------------+---------+---------------------------------------------------+
| Partner's data jitter against its clock,       | −250    | *assumed*: the transport ASIC and the MAC have no |
| peak to peak, including duty-cycle distortion  |         | figure in the specification; a typical value for  |
|                                                |         | a 600 Mb/s LVDS output                            |
+------------------------------------------------+---------+---------------------------------------------------+
| Intersymbol interference and crosstalk on the  | −100    | *assumed*: no board figure; training sees the     |
| board, frame data against the training pattern |         | 1100 pattern, which has shorter runs than data    |
+------------------------------------------------+---------+---------------------------------------------------+
| DELAYF centring error (one step)               | −25     | training code: middle of the run, rounded down;   |
|                                                |         | step *assumed* at 25 ps                           |
+------------------------------------------------+---------+---------------------------------------------------+
| Drift of clock against data after training     | −200    | *assumed*: the receiver does not track, and no    |
| (voltage and temperature)                      |         | data sheet figure for DELAYF drift was found      |
+------------------------------------------------+---------+---------------------------------------------------+
| Edge-clock skew between the nine IDDRX2F       | 0       | static, so trained out per lane                   |
+------------------------------------------------+---------+---------------------------------------------------+
| Remaining eye (margin)                         | 710     | split as 355 ps either side of the sample point   |
+------------------------------------------------+---------+---------------------------------------------------+

As a cross-check, the technical note's Receive Aligned Interface section
works a GDDRX2 example at 400 MHz from the data sheet's External Switching
Characteristics, in which the data must stay valid from 344 ps before half
a UI to 344 ps after it. That 688 ps window covers the device's own capture
and clock-tree uncertainty in the static aligned mode. Taking it in place of
the Trellis capture window leaves 404 ps, still positive. We do not use
that mode's fixed clock delay, because the trained per-lane data delay takes
its place.

The training judges a tap over 256 words, 1,024 bits a lane, so rare jitter
peaks are not seen and the measured run is wider than the long-term eye. The
middle of the run is still the right sample point as long as the jitter is
symmetric, which is why the full jitter figure is charged in the table.

Lane skew
~~~~~~~~~

Skew between lanes is taken out in two parts. The part within one UI goes
into each lane's delay, as above. Whole UIs are taken out by the bit slip of
the training, which can choose any of the four bit positions of a word, and
whole words by the deskew step, which corrects up to one word (4 UI,
6,667 ps) either way.

+------------------------------------------+-------+-----------------------------------------------+
| Contribution                             | ps    | Source                                        |
+==========================================+=======+===============================================+
| Deskew range, either way                 | 6,667 | specification, Training and lock, step 3      |
+------------------------------------------+-------+-----------------------------------------------+
| Partner's lane-to-lane skew at its pins  | −500  | *assumed*: no partner figure                  |
+------------------------------------------+-------+-----------------------------------------------+
| Board skew between pairs of one link     | −200  | *assumed*: no board figure, about 30 mm of    |
|                                          |       | length mismatch                               |
+------------------------------------------+-------+-----------------------------------------------+
| Edge-clock skew across the nine IDDRX2F  | −100  | *assumed*: not in the Trellis database and no |
| (lanes lie in rows 50 to 86 of the side) |       | data sheet figure found                       |
+------------------------------------------+-------+-----------------------------------------------+
| Margin, either way                       | 5,867 |                                               |
+------------------------------------------+-------+-----------------------------------------------+

Receive clock into the fabric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IDDRX2F words leave on the 150 MHz SCLK from CLKDIVF, 353 ps after its
edge (Trellis, IDDRX2F clock to RXDATA), and every later path is an ordinary
fabric path that nextpnr times against the derived 150 MHz constraint. In
run 7t the host receive SCLK reached 113.68 MHz and the line receive SCLK
146.37 MHz against 150.01 (README, Open), so the fabric side of both
receivers does not yet meet its clock.

LVDS transmit
-------------

Each transmitter sends its forwarded clock through an ODDRX2F of its own
with the fixed pattern 1, 0, 1, 0, so the clock and the eight data and one
framing lanes leave through the same cells on the same edge clock and are
edge-aligned at the pins. What the partner has to absorb is the skew between
those ten outputs and the distortion of the edge clock.

+--------------------------------------------+---------+------------------------------------------------+
| Contribution                               | ps      | Source                                         |
+============================================+=========+================================================+
| Unit interval at 600 Mb/s                  | 1,666.7 | specification, Link format                     |
+--------------------------------------------+---------+------------------------------------------------+
| Clock-to-data skew at the pins, ±160 ps    | −320    | data sheet, External Switching                 |
|                                            |         | Characteristics, GDDRX2 transmit aligned at    |
|                                            |         | 400 MHz, as worked in the technical note's     |
|                                            |         | Transmit Aligned Interfaces section            |
+--------------------------------------------+---------+------------------------------------------------+
| Package and pad skew between the ten pairs | −100    | *assumed*: not in the Trellis database, not    |
|                                            |         | known whether the data sheet figure holds it   |
+--------------------------------------------+---------+------------------------------------------------+
| Duty-cycle distortion of the 300 MHz edge  | −100    | *assumed*: the PLL's output duty cycle was not |
| clock from its PLL                         |         | found; PLL jitter itself is common to clock    |
|                                            |         | and data and cancels at the partner            |
+--------------------------------------------+---------+------------------------------------------------+
| Valid window at our pins                   | 1,147   |                                                |
+--------------------------------------------+---------+------------------------------------------------+
| Partner's need (capture, its board share,  | −700    | *assumed*: taken equal to our own receiver's   |
| drift)                                     |         | needs in the receive table                     |
+--------------------------------------------+---------+------------------------------------------------+
| Margin                                     | 447     |                                                |
+--------------------------------------------+---------+------------------------------------------------+

The Trellis database gives the same delay for every lane, 973 to 977 ps from
the edge clock through ODDRX2F and 957 to 959 ps through the LVDS output
buffer, about 1.94 ns in all, so it models no skew between lanes at all.
That is why the data sheet's figure is used.

The partner must also accept the lane-to-lane skew at our pins, at most
320 + 100 ps from the table, far inside a receiver that deskews by words as
ours does.

Management SPI
--------------

The SPI port runs at up to 25 MHz (SCK period of at least 40 ns, mode 0).
The master drives MOSI on the falling edge and samples MISO on the rising
edge, and the engine shifts MOSI in on the rising edge and drives MISO from
a register clocked on the falling edge. Each direction therefore has half an
SCK period. A master's duty cycle of 45 % is assumed, so the half period is
18 ns. CS_n is bound instead by the specification's 20 ns from CS_n low to
the first rising SCK edge.

Unlike the other budgets here, these are checked on every routed image.
``flow/tse.sdc`` gives the SPI ports input and output delays against
spi_sck that hold the external part of each budget, and OpenSTA times the
rest from nextpnr's SDF: the routing, the clock-to-output and setup times of
the registers, and the 0.25 ns that nextpnr charges from the SCK pad cell to
its DCCA. The setup uncertainty of 0.2 ns on spi_sck (Clock uncertainty,
below) is charged too. ``make sta`` and ``make pnr-seeds`` therefore fail
when a route breaks one of these budgets. nextpnr still places and routes
these paths without seeing the delays, so a new route can move the MISO
register away from its pin, and only the sign-off will notice.

The delays are set from the figures of the tables below, in these terms:

* spi_sck is defined at the fabric pin of its pad cell, after the input
  buffer, and the data delays are taken at the fabric pins of their own pad
  cells. The SDF holds no delay for the LVCMOS33 buffers, nor for the global
  network beyond the DCCA, so the delays carry both.
* The SDC keeps spi_sck at 50 % duty. The 2 ns that a 45 % master takes from
  the half period is added to the MOSI and MISO delays instead. CS_n's figure
  is given against the rising edge and needs none.
* A hold value takes the short half period and the late global network
  where they hurt, and none of the delays that would help it.

+----------------------+---------+-------+----------------------------------------------------------+
| Delay                | Edge    | ns    | Made of                                                  |
+======================+=========+=======+==========================================================+
| spi_mosi input, max  | falling | 10.00 | 8.0 master to MOSI valid, 1.0 board skew and 2.0 short   |
|                      |         |       | half period, less 1.0 of earliest global network; the    |
|                      |         |       | two input buffers cancel                                 |
+----------------------+---------+-------+----------------------------------------------------------+
| spi_mosi input, min  | falling | −6.97 | less 1.0 SCK flight, 0.97 SCK buffer, 3.0 latest global  |
|                      |         |       | network and 2.0 short half period, with the master       |
|                      |         |       | changing MOSI at its falling edge (*assumed*, as no      |
|                      |         |       | minimum figure is known)                                 |
+----------------------+---------+-------+----------------------------------------------------------+
| spi_cs_n input, max  | falling | −1.00 | CS_n 20 ns before the rising edge is 0 after the falling |
|                      |         |       | one, less 1.0 of earliest global network                 |
+----------------------+---------+-------+----------------------------------------------------------+
| spi_miso output, max | rising  | 15.16 | 1.0 SCK flight, 0.97 SCK buffer, 3.0 latest global       |
|                      |         |       | network, 2.19 output buffer, 1.0 MISO flight, 5.0        |
|                      |         |       | master setup and 2.0 short half period                   |
+----------------------+---------+-------+----------------------------------------------------------+
| spi_miso output, min | rising  | −7.00 | less 5.0 master hold and 2.0 short half period           |
+----------------------+---------+-------+----------------------------------------------------------+

As an example, MISO leaves its register on the falling edge at 20 ns in
OpenSTA's terms and must be at its pad cell by 40 − 15.16 − 0.2 = 24.64 ns,
so the SCK network inside the SDF, the clock-to-output and the route to the
pad cell share 4.64 ns. The master's hold time has no figure anywhere, so the
5.0 ns is *assumed*, equal to its setup.

CS_n is the asynchronous clear of the SPI registers, MISO's among them, and
it has no hold check. Its rise may meet any SCK edge, because the clear holds
the registers while CS_n is high. Its fall comes with SCK low and at least
20 ns before the next rising edge, which the setup check holds and which the
testbench's SPI master checks at the pins in every scenario. Its path
through one LUT to the MISO enable is timed, since the enable must be on by
the master's first sample.

``make spi-delays STA_DIR=...`` prints the routed part of every SPI path of
a timed run, with where the registers sit. The routed figures in the tables
below are those of the image of release 1.3 (seed 2 of the release run of
2fe6c84); the other three seeds of that run are given beside them.

MOSI and CS_n
~~~~~~~~~~~~~

+---------------------------------------------+-------+-----------------------------------------------+
| Contribution                                | ns    | Source                                        |
+=============================================+=======+===============================================+
| Half SCK period at 25 MHz, 45 % duty        | 18.0  | specification, SPI; duty cycle *assumed*      |
+---------------------------------------------+-------+-----------------------------------------------+
| Master's falling SCK edge to MOSI valid     | −8.0  | *assumed*: a typical controller figure        |
+---------------------------------------------+-------+-----------------------------------------------+
| Board skew of MOSI against SCK              | −1.0  | *assumed*                                     |
+---------------------------------------------+-------+-----------------------------------------------+
| MOSI and SCK input buffers, LVCMOS33        | 0     | Trellis, PIO LVCMOS33, PAD to PADDI, 0.97     |
|                                             |       | each                                          |
+---------------------------------------------+-------+-----------------------------------------------+
| Global network beyond the DCCA, earliest    | +1.0  | *assumed*: the SDF gives it no delay          |
+---------------------------------------------+-------+-----------------------------------------------+
| SCK pad cell to its DCCA                    | +0.25 | nextpnr's SDF, the same on every route        |
+---------------------------------------------+-------+-----------------------------------------------+
| Setup uncertainty of spi_sck                | −0.2  | *assumed*, Clock uncertainty                  |
+---------------------------------------------+-------+-----------------------------------------------+
| MOSI pad cell to its first SCK register,    | −2.96 | release 1.3 image, ``make spi-delays``; 3.21  |
| routed                                      |       | to 4.16 on seeds 1, 3 and 4 of its run        |
+---------------------------------------------+-------+-----------------------------------------------+
| Setup margin                                | 7.09  | the same as OpenSTA's slack on ``spi_mosi``   |
+---------------------------------------------+-------+-----------------------------------------------+

CS_n keeps far more, because the specification gives it 20 ns before the
rising edge where MOSI has 18 − 8 − 1 = 9 ns. Its route to the clear of a
shift flip-flop is 4.05 ns with 0.29 ns of the flip-flop's setup, so its
margin is 20 + 1.0 + 0.25 − 0.2 − 4.05 − 0.29 = 16.71 ns (OpenSTA 16.71;
16.90 to 17.43 on seeds 1, 3 and 4).

Hold is not at risk, because MOSI changes only at the next falling edge,
half a period after the sampling edge; OpenSTA gives its hold 14.47 ns of
slack. CS_n reaches the asynchronous clear of the shift register and bit
counter in at most 5.02 ns (0.97 buffer and 4.05 routed), well inside the
specification's 20 ns from CS_n low to the first rising SCK edge and from
the last rising edge to CS_n high.

MISO
~~~~

+-------------------------------------------+-------+-----------------------------------------------+
| Contribution                              | ns    | Source                                        |
+===========================================+=======+===============================================+
| Half SCK period at 25 MHz, 45 % duty      | 18.0  | specification, SPI; duty cycle *assumed*      |
+-------------------------------------------+-------+-----------------------------------------------+
| SCK from the master to our pin            | −1.0  | *assumed*: board flight                       |
+-------------------------------------------+-------+-----------------------------------------------+
| SCK input buffer, LVCMOS33                | −0.97 | Trellis, PIO LVCMOS33                         |
+-------------------------------------------+-------+-----------------------------------------------+
| SCK pad cell to its DCCA                  | −0.25 | nextpnr's SDF, the same on every route        |
+-------------------------------------------+-------+-----------------------------------------------+
| Global network beyond the DCCA to the     | −3.0  | *assumed*: the SDF gives it no delay, and no  |
| MISO register                             |       | data sheet figure was found                   |
+-------------------------------------------+-------+-----------------------------------------------+
| MISO register to its pad cell, routed     | −1.37 | release 1.3 image, ``make spi-delays``, clock |
|                                           |       | to output included; 1.36 to 1.38 on seeds 1,  |
|                                           |       | 3 and 4 of its run                            |
+-------------------------------------------+-------+-----------------------------------------------+
| Output buffer, LVCMOS33                   | −2.19 | Trellis, PIO LVCMOS33, PADDO to PAD, at the   |
|                                           |       | database's load                               |
+-------------------------------------------+-------+-----------------------------------------------+
| MISO back to the master                   | −1.0  | *assumed*: board flight                       |
+-------------------------------------------+-------+-----------------------------------------------+
| Master's input setup                      | −5.0  | *assumed*: a typical controller figure        |
+-------------------------------------------+-------+-----------------------------------------------+
| Setup uncertainty of spi_sck              | −0.2  | *assumed*, Clock uncertainty                  |
+-------------------------------------------+-------+-----------------------------------------------+
| Margin                                    | 3.02  | the same as OpenSTA's slack on ``spi_miso``;  |
|                                           |       | 3.01 to 3.03 on seeds 1, 3 and 4              |
+-------------------------------------------+-------+-----------------------------------------------+

The floorplan (``flow/floorplan_w64.py`` and ``flow/floorplan_w128.py``)
gives the MISO register a region of its own beside its pin, columns 75 to 81
and rows 1 to 3, with the pin at X78/Y0, and keeps the core's flip-flops out
of it. All four seeds of the release run placed the register at X81/Y3. The
margin rests on the assumed figures of the table; a route 3.02 ns longer
fails the sign-off. At 20 MHz the margin grows to 7.5 ns with the same
figures, but the SDC checks 25 MHz.

MISO is enabled from CS_n through one LUT, 2.56 ns from the CS_n pad cell
to the MISO pad cell's enable on the release 1.3 image (2.14 to 2.25 on
seeds 1, 3 and 4), plus 2.54 ns for the output enable of the LVCMOS33 buffer
(Trellis, PADDT to PAD) and 0.97 ns for the CS_n input buffer, so MISO is
released 6.1 ns after CS_n rises, inside the specification's CS_n high time
of 40 ns.

Read turnaround
~~~~~~~~~~~~~~~

A read's address is complete on the 24th rising SCK edge, which flips the
request toggle. The status byte and data are loaded into the reply register
on the 32nd rising edge from the done toggle, through two SCK flip-flops, so
the done toggle must have settled before the 30th rising edge. That leaves
six SCK periods for the core.

+------------------------------------------+-------+-----------------------------------------------+
| Step                                     | ns    | Source                                        |
+==========================================+=======+===============================================+
| Six SCK periods at 25 MHz                | 240.0 | ``spi_port``: request on edge 24, reply on 32 |
+------------------------------------------+-------+-----------------------------------------------+
| Request toggle to the core, routed       | −0.94 | release 1.3 image, ``make cdc``: worst of the |
|                                          |       | SPI toggles' routes in either direction       |
+------------------------------------------+-------+-----------------------------------------------+
| Two-flop synchronizer, up to three core  | −32.0 | ``spi_port``, core clock 93.75 MHz            |
| cycles with the phase                    |       |                                               |
+------------------------------------------+-------+-----------------------------------------------+
| Request to ``bus_valid``, one cycle      | −10.7 | ``spi_port``                                  |
+------------------------------------------+-------+-----------------------------------------------+
| Register bus answer, three cycles        | −32.0 | ``reg_bus``: ``bus_rdone`` three cycles after |
|                                          |       | the request                                   |
+------------------------------------------+-------+-----------------------------------------------+
| Done toggle register, one cycle          | −10.7 | ``spi_port``                                  |
+------------------------------------------+-------+-----------------------------------------------+
| Done toggle to the SCK flip-flop, routed | −0.94 | release 1.3 image, as above                   |
+------------------------------------------+-------+-----------------------------------------------+
| Margin                                   | 152.7 |                                               |
+------------------------------------------+-------+-----------------------------------------------+

The core needs about 90 ns, so reads work up to an SCK of about 66 MHz as far
as the turnaround is concerned. During a core reset the core side still
answers every request, with the data marked invalid in the status byte.

Writes need no turnaround. The held address and data change with the request
toggle and then stay for at least 16 SCK periods (640 ns at 25 MHz), while
the core samples them at most three core cycles and one register after the
toggle crosses, about 45 ns.

Reference clock
---------------

ref_clk is a 25 MHz LVCMOS33 input on PCLKT0_0 (pin A12). It feeds the
three PLLs and, through a global buffer, the ref domain (the reset
synchronizer, the clock monitors and the transmit start-up of both links).

+-----------------------------------+-----------------+---------------------------------------------+
| Item                              | Value           | Source                                      |
+===================================+=================+=============================================+
| Frequency                         | 25 MHz          | specification, Clocks                       |
+-----------------------------------+-----------------+---------------------------------------------+
| Frequency tolerance               | ±100 ppm        | *assumed*: board oscillator. Nothing in the |
|                                   |                 | engine depends on it, because every         |
|                                   |                 | crossing is a FIFO with flow control and    |
|                                   |                 | the core runs 25 % faster than a link       |
+-----------------------------------+-----------------+---------------------------------------------+
| Input jitter, peak to peak        | ≤ 200 ps        | *assumed*: the data sheet's PLL input       |
|                                   |                 | jitter limit was not retrieved              |
+-----------------------------------+-----------------+---------------------------------------------+
| Input buffer                      | 0.97 ns         | Trellis, PIO LVCMOS33                       |
+-----------------------------------+-----------------+---------------------------------------------+
| PLL phase detector, core PLL      | 6.25 MHz        | 25 MHz / CLKI_DIV 4                         |
+-----------------------------------+-----------------+---------------------------------------------+
| PLL phase detector, transmit PLLs | 25 MHz          | 25 MHz / CLKI_DIV 1                         |
+-----------------------------------+-----------------+---------------------------------------------+
| VCO, core PLL and transmit PLLs   | 750 and 600 MHz | CLKOP_DIV 8 and 2; *assumed* inside the     |
|                                   |                 | PLL's range, whose data sheet table was     |
|                                   |                 | not retrieved                               |
+-----------------------------------+-----------------+---------------------------------------------+
| ref domain paths, routed          | 154.61 MHz      | run 7t, against 25 MHz                      |
+-----------------------------------+-----------------+---------------------------------------------+

The clock monitor of each link counts receive-clock edges in windows of 25
ref cycles (1 µs), so a ref_clk that is 100 ppm off moves that window by
0.1 ns, which does not matter.

Reset and interrupt
-------------------

rst_n (pin A4) and irq_n (pin B4) are LVCMOS33 pins in bank 0. Neither is
timed against a clock at the board, so each budget is a minimum pulse or a
settling time.

rst_n is synchronized separately into the ref and core domains by three-flop
chains that assert and release on the clock (``reset_sync``). A low pulse is
seen for certain only if it spans a rising edge of the slower clock plus the
flop's setup, so rst_n must stay low for at least one ref period plus the
input path.

+----------------------------------------------+------+---------------------------------------------+
| Contribution                                 | ns   | Source                                      |
+==============================================+======+=============================================+
| One ref_clk period                           | 40.0 | 25 MHz                                      |
+----------------------------------------------+------+---------------------------------------------+
| Input buffer                                 | 0.97 | Trellis, PIO LVCMOS33                       |
+----------------------------------------------+------+---------------------------------------------+
| Pin to the synchronizers, routed             | 2.55 | run 7t, ``<async>`` to ``ref_clk`` (2.47 to |
|                                              |      | ``clk``)                                    |
+----------------------------------------------+------+---------------------------------------------+
| Shortest rst_n low pulse that is always seen | 43.5 | the sum; we ask the board for at least 1 µs |
+----------------------------------------------+------+---------------------------------------------+

irq_n is driven from a core register (``reg_bus``) with no output register
in the pin. In run 7t that route is 6.45 ns (0.40 clock to output and 6.06
routing across the die to the top edge), plus 2.19 ns for the LVCMOS33
output buffer. The interrupt is a level that holds until the host clears its
error bit over SPI, microseconds later, so any delay below one core period
is harmless. In operation irq_n is low only while ``ERROR & IRQ_ENABLE`` is
non-zero. Its register's set/reset value (REGSET) is 1, which an ECP5
flip-flop takes at the end of configuration (an assumption, see
doc/interface.rst), so the pin is high from then on, before the core PLL has
locked. What the pin does
before configuration depends on the board's pull-up.

Ports in the sign-off timing
----------------------------

Only the SPI data ports carry I/O delays. Every other port is a clock source
or has a budget that is not a clocked path, and the sign-off report lists it
with the reason below. ``make sta`` fails on any port that has no timed path
and is neither a clock source nor in this table, and on any unconstrained
endpoint behind such a port.

+----------------------------------------------+------------------------------------------------+
| Ports                                        | Why they have no I/O delay                     |
+==============================================+================================================+
| ref_clk, spi_sck, host_rx_clk, line_rx_clk   | clock sources, defined at their pad cells      |
+----------------------------------------------+------------------------------------------------+
| rst_n                                        | asynchronous to every clock and synchronized   |
|                                              | in each domain; its budget is a minimum pulse  |
|                                              | (Reset and interrupt)                          |
+----------------------------------------------+------------------------------------------------+
| irq_n                                        | a level that no clock at the board takes       |
|                                              | (Reset and interrupt)                          |
+----------------------------------------------+------------------------------------------------+
| host_rx_data, host_rx_frame, line_rx_data,   | source-synchronous LVDS, taken by IDDRX2F at a |
| line_rx_frame                                | trained delay (LVDS receive eye)               |
+----------------------------------------------+------------------------------------------------+
| host_tx_clk, host_tx_data, host_tx_frame,    | source-synchronous LVDS, sent by ODDRX2F edge- |
| line_tx_clk, line_tx_data, line_tx_frame     | aligned with its clock (LVDS transmit)         |
+----------------------------------------------+------------------------------------------------+

Clock uncertainty
-----------------

nextpnr's delay model gives each global and edge clock network one fixed
insertion delay, so OpenSTA on its SDF sees no skew between any two
flip-flops of a clock (``report_clock_skew`` gives 0.000 ns on every clock
of the routed shipping image), and no clock has jitter. ``flow/tse.sdc``
therefore adds both as clock uncertainty, which every sign-off timing run
(``make sta``, ``make pnr-seeds``) charges. Setup takes the period jitter of
the clock's source and hold the skew of the network that distributes it.
None of the figures below was found in the documentation search (the ECP5
and ECP5-5G Family Data Sheet's sysCLOCK PLL timing and clock network
tables were not retrieved), so every one is *assumed*.

+-----------------------------------+-------+--------------------------------------------------+
| Uncertainty                       | ns    | Source                                           |
+===================================+=======+==================================================+
| Setup, PLL outputs: core clock    | 0.250 | *assumed*: the reference's 200 ps input jitter   |
| and both transmit edge clocks     |       | (Reference clock, above) passed through the PLL, |
| with their SCLKs                  |       | plus 50 ps of the PLL's own                      |
+-----------------------------------+-------+--------------------------------------------------+
| Setup, forwarded receive clocks   | 0.250 | *assumed*: the partner's jitter figure of the    |
| and their SCLKs                   |       | LVDS receive eye, taken for its clock as well    |
+-----------------------------------+-------+--------------------------------------------------+
| Setup, ref_clk and spi_sck        | 0.200 | *assumed*: the reference's input jitter, and the |
|                                   |       | same for the host's SCK                          |
+-----------------------------------+-------+--------------------------------------------------+
| Hold, primary clock networks      | 0.300 | *assumed*: skew between any two flip-flops of a  |
| (every SCLK, core, ref, spi)      |       | primary clock across the die                     |
+-----------------------------------+-------+--------------------------------------------------+
| Hold, edge clocks                 | 0.100 | *assumed*, as in Lane skew above; these clocks   |
|                                   |       | reach only the gearing, where the SDF has no     |
|                                   |       | check                                            |
+-----------------------------------+-------+--------------------------------------------------+

Skew enters the hold checks only, and jitter the setup checks only. Skew
also shortens a setup path whose capture flip-flop sees its clock early.
With the 0.300 ns of skew charged to setup as well, the core's worst setup
slack on the image of release 1.3 would be 0.783 − 0.300 = 0.483 ns (seed 2
of the release run of 2fe6c84, OpenSTA with this SDC), still met, but seed 1
of the same run would miss by 0.179 ns, as would release 1.2's image,
−0.139 ns (seed 2 of c5ab0f9), and release 1.0's, −0.108 ns (seed 3 of
7ad811f). Hold keeps 0.017 to 0.059 ns on the four seeds of each of those
runs, so a real skew above about 0.32 ns would break hold between
neighbouring flip-flops.

What must be confirmed
----------------------

The receive and transmit margins rest on assumed partner and board figures
and on the assumed DELAYF step and drift. The ones that matter most are:

* the DELAYF step and range, which set the centring error and whether a
  whole eye fits in the range (primitive section of the technical note);
* the drift of the data delay against the edge clock after training, since
  the receiver retrains only after a lost clock or a reset;
* the partner's jitter and lane skew, which must come from the transport
  ASIC and the MAC;
* the global clock insertion beyond the DCCA (1.0 ns earliest and 3.0 ns
  latest) and the master's figures (MOSI valid after its falling edge, and
  its setup and hold for MISO), for the 3.03 ns of MISO margin;
* the PLL's VCO range, input jitter limit and output duty cycle, from the
  data sheet's sysCLOCK PLL timing;
* the PLL output jitter and the skew of the primary and edge clock
  networks, which set the clock uncertainty of the sign-off timing.
