I/O timing
==========

Each external interface of the card has a timing budget worked by hand,
because nextpnr times the paths between registers but not those through the
pins. A budget is a table of terms in ns (ms for the PHY reset) that add up
to a margin, and a term is positive when it adds to the margin. The budgets belong to the shell, which is the same in
both variants, so one set serves both images on the same board.

The figures are kept in ``constraints/io_budgets.csv``, and
``scripts/check_io_budgets.py`` recomputes every sum, reads the design's own
figures back from the repository and checks that the tables below show the
same numbers (see The check).

Sources of the figures
----------------------

Every term has one of four kinds.

==========  ======================================================================
Kind        Meaning
==========  ======================================================================
design      fixed by the RTL or the constraints, and read back by the check
standard    from RGMII Version 2.0 (Timing Specifics) or IEEE 802.3 clause 22
            (MDIO timing relationship to MDC)
data sheet  from the ECP5 and ECP5-5G Family Data Sheet, External Switching
            Characteristics, for the -8 speed grade
assumed     fixed by neither, to be replaced once the host, the board and the
            PHYs are known
==========  ======================================================================

The generic DDR figures are those of the data sheet's interface modes
(GDDRX2_RX.ECLK.Centered and so on), given in ns at the grade's highest rate,
so they hold at our lower rates. The GDDRX2 figures (0.320 ns and 0.160 ns)
are the data sheet's values as the ECP5 and ECP5-5G High-Speed I/O Interface
technical note quotes them in its worked examples at the 400 MHz maximum of
the -8 grade (Timing Analysis for High-Speed GDDR Interfaces). The GDDRX1
figures (0.52 ns and 0.3 ns) have not been compared with a copy of the data
sheet in this work, and must be confirmed from its table.

The DELAYF tap step is taken as 25 ps, the step of our primitive model in
``sim/ecp5`` (the vendor's simulation library uses the same step). The data
sheet does not fix it, so every term built on it is marked assumed. With a
step below 13.1 ps, 127 steps would be shorter than one unit interval, and
the receive lanes could no longer reach every sampling phase.

Host link receive
-----------------

The host's forwarded 300 MHz clock comes in on PCLKT7_0 and drives bank 7's
edge clock through an ECLKSYNCB, and each of the eight lanes passes a DELAYF
and an IDDRX2F on that edge clock (``link_phy_rx``). A lane carries 600 Mb/s,
so the unit interval is 1.667 ns. At training the eye search of
``link_rx_align`` sweeps every lane's delay over the 128 taps and puts each
lane in the middle of its longest run of good taps (Host link, Eye search).
Static offsets (trace lengths, the clock's insertion delay, the data sheet's
own ECLK_CENTERED delay) are therefore measured and removed, and only what
the search cannot see stays in the eye budget: the register's aperture, the
jitter and interference that close the eye, the placement error of whole
taps, and drift after training.

.. list-table:: Link receive eye at the IDDRX2F
   :header-rows: 1
   :widths: 36 10 12 42

   * - Term
     - ns
     - Kind
     - Source
   * - unit interval, 600 Mb/s
     - 1.667
     - design
     - antwren.lpf, FREQUENCY of link_rx_clk_p (300 MHz), both edges
   * - IDDRX2F setup
     - -0.320
     - data sheet
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, GDDRX2_RX.ECLK.Centered, -8
   * - IDDRX2F hold
     - -0.320
     - data sheet
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, GDDRX2_RX.ECLK.Centered, -8
   * - host jitter and duty-cycle distortion
     - -0.150
     - assumed
     - host transmitter, peak to peak
   * - intersymbol interference and crosstalk
     - -0.100
     - assumed
     - board
   * - eye search placement, one tap each side
     - -0.050
     - assumed
     - link_rx_align centres on whole taps, tap step as sim/ecp5
   * - drift after training
     - -0.150
     - assumed
     - voltage and temperature on DELAYF and the clock path, the search runs only at training
   * - **margin**
     - **0.577**
     -
     -

We take the aperture as the data sheet's setup plus hold for the centred
mode, 0.640 ns. With the assumed figures the good run is about 0.78 ns, or
31 taps, against the 8 taps below which the search gives up.

The delay range must reach every sampling phase, which takes one unit
interval.

.. list-table:: Link receive delay range
   :header-rows: 1
   :widths: 36 10 12 42

   * - Term
     - ns
     - Kind
     - Source
   * - DELAYF range, 127 steps
     - 3.175
     - assumed
     - link_rx_align, 7-bit tap count, tap step as sim/ecp5
   * - one unit interval, every sampling phase
     - -1.667
     - design
     - antwren.lpf, FREQUENCY of link_rx_clk_p
   * - **margin**
     - **1.508**
     -
     -

If a very clean eye gives a good run longer than the range less one unit
interval (1.51 ns), the search may see only cut runs and centres on the
longer one. Its sample then still lies at least a quarter of the run plus
1.51 ns from the edges of the eye, more than the eye budget's margin.

After the eye search each lane finds its word boundary with ALIGNWD, and if
that fails four times, with a one-bit slip in the fabric. The lanes are then
delayed by up to three words (12 unit intervals, 20 ns) so that their markers
line up. The skew between lanes comes from the host, the board and the
different delay settings of the lanes, and the slip can make one lane a bit
later.

.. list-table:: Link receive lane skew
   :header-rows: 1
   :widths: 36 10 12 42

   * - Term
     - ns
     - Kind
     - Source
   * - deskew, three words of four bits
     - 20.000
     - design
     - link_rx_align, 2-bit lane delay, CLKDIVF DIV 2.0 in link_phy_rx
   * - fabric slip, one bit
     - -1.667
     - design
     - link_rx_align slip after four ALIGNWD tries
   * - lane input delays, up to 127 taps apart
     - -3.175
     - assumed
     - link_rx_align, tap step as sim/ecp5
   * - host lane-to-lane skew
     - -1.000
     - assumed
     - host transmitter
   * - board lane-to-lane mismatch
     - -0.500
     - assumed
     - board
   * - **margin**
     - **13.658**
     -
     -

The PHY unit test (Host link, Verification) skews the lanes by up to 14.7 ns
with 300 ps of jitter, which lies inside this budget.

Host link transmit
------------------

The eight data lanes leave through ODDRX2F cells on ``link_tx_eclk`` (bank
6), and the clock lane through an ODDRX2F on ``link_txc_eclk`` (bank 7)
sending 1, 0, 1, 0 (``link_phy_tx``). The link PLL shifts ``link_txc_eclk``
by four fine steps of its 600 MHz VCO, 0.833 ns, which is a quarter of the
3.333 ns edge clock period and half a unit interval. So the host sees each
clock edge 0.833 ns after a data transition and 0.833 ns before the next.

Both kinds of lane use the same cell, so we take the data sheet's figure for
the aligned mode (data within 0.160 ns of its own cell's clock edge) and add
the PLL shift. The clock lane is on another bank's edge clock, and the skew
between the two edge clocks is assumed small only because the link PLL sits
on the left side next to both banks. The PLL is placed on that site by a BEL
attribute, and the check fails if that attribute is missing or names another side.

.. list-table:: Link transmit setup at the host
   :header-rows: 1
   :widths: 36 10 12 42

   * - Term
     - ns
     - Kind
     - Source
   * - clock lane shift
     - 0.833
     - design
     - clock_reset, link PLL CLKOS 4 fine steps after CLKOP, 600 MHz VCO
   * - ODDRX2F data invalid after clock
     - -0.160
     - data sheet
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, GDDRX2_TX.ECLK.Aligned, -8
   * - bank 6 and bank 7 edge clock skew
     - -0.150
     - assumed
     - link PLL on the left, one ECLKSYNCB per bank
   * - CLKOP to CLKOS phase error
     - -0.050
     - assumed
     - link PLL
   * - board clock-to-data mismatch
     - -0.100
     - assumed
     - board
   * - host receiver setup
     - -0.250
     - assumed
     - host receiver
   * - **margin**
     - **0.123**
     -
     -

.. list-table:: Link transmit hold at the host
   :header-rows: 1
   :widths: 36 10 12 42

   * - Term
     - ns
     - Kind
     - Source
   * - unit interval less the shift
     - 0.833
     - design
     - clock_reset, link PLL CLKOP 300 MHz and CLKOS shift
   * - ODDRX2F data invalid before clock
     - -0.160
     - data sheet
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, GDDRX2_TX.ECLK.Aligned, -8
   * - bank 6 and bank 7 edge clock skew
     - -0.150
     - assumed
     - link PLL on the left, one ECLKSYNCB per bank
   * - CLKOP to CLKOS phase error
     - -0.050
     - assumed
     - link PLL
   * - board clock-to-data mismatch
     - -0.100
     - assumed
     - board
   * - host receiver hold
     - -0.250
     - assumed
     - host receiver
   * - **margin**
     - **0.123**
     -
     -

The host receiver's setup and hold are assumed. A host that runs an eye
search like ours needs only the width of the window, 0.747 ns with the
figures above.

RGMII transmit
--------------

TXD and TX_CTL leave through ODDRX1F cells on ``eth_tx_clk``, and TXC through
an ODDRX1F on ``eth_txc_clk`` sending 1, 0 (``rgmii_tx``). The core PLL puts
CLKOS2 one coarse and four fine steps after CLKOS, 1.5 periods of its 750 MHz
VCO or 2.0 ns, a quarter of the 8 ns clock. The PHY runs without an internal
transmit delay (Interface, RGMII), so at its pins it needs TXC between 1.0
and 2.6 ns after the data (TskewR). The early limit is its setup and the late
limit its hold.

.. list-table:: RGMII transmit, TXC early limit
   :header-rows: 1
   :widths: 36 10 12 42

   * - Term
     - ns
     - Kind
     - Source
   * - TXC shift
     - 2.000
     - design
     - clock_reset, core PLL CLKOS2 one coarse and 4 fine steps after CLKOS, 750 MHz VCO
   * - ODDRX1F data invalid after clock
     - -0.300
     - data sheet
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, GDDRX1_TX.SCLK.Aligned, -8
   * - eth_tx_clk to eth_txc_clk skew
     - -0.100
     - assumed
     - two primary clock nets, bank 0 or 1
   * - CLKOS to CLKOS2 phase error
     - -0.050
     - assumed
     - core PLL
   * - board TXC-to-TXD mismatch
     - -0.050
     - assumed
     - board
   * - TskewR minimum
     - -1.000
     - standard
     - RGMII Version 2.0, Timing Specifics, TskewR
   * - **margin**
     - **0.500**
     -
     -

.. list-table:: RGMII transmit, TXC late limit
   :header-rows: 1
   :widths: 36 10 12 42

   * - Term
     - ns
     - Kind
     - Source
   * - TskewR maximum
     - 2.600
     - standard
     - RGMII Version 2.0, Timing Specifics, TskewR
   * - TXC shift
     - -2.000
     - design
     - clock_reset, core PLL CLKOS2 against CLKOS
   * - ODDRX1F data invalid before clock
     - -0.300
     - data sheet
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, GDDRX1_TX.SCLK.Aligned, -8
   * - eth_tx_clk to eth_txc_clk skew
     - -0.100
     - assumed
     - two primary clock nets, bank 0 or 1
   * - CLKOS to CLKOS2 phase error
     - -0.050
     - assumed
     - core PLL
   * - board TXC-to-TXD mismatch
     - -0.050
     - assumed
     - board
   * - **margin**
     - **0.100**
     -
     -

The 2.0 ns shift lies 0.2 ns above the 1.8 ns middle of TskewR, which leaves
the late limit only 0.100 ns. A CLKOS2_FPHASE of 3 (1.833 ns) would give
0.333 ns early and 0.267 ns late.

These budgets fix TXC against TXD, not TXD against the ``eth_tx_clk`` edge
inside the device. The transmit stamp needs the latter, and takes it as an
assumed 2.0 to 4.0 ns for the ODDRX1F's clock-to-output and the LVCMOS25
output buffer, of which it adds the middle, 3 ns (Specification, Transmit
stamp error). Neither nextpnr nor the Trellis database gives that figure.

RGMII receive
-------------

The PHYs delay RXC themselves (RGMII-ID), so at the card's pins the data is
valid at least 1.2 ns before and after each RXC edge. RXC comes in on a PCLK
pin (Pin and bank plan, RGMII and management) and clocks the IDDRX1F cells
of ``rgmii_rx`` through the primary clock network.

The data sheet's figures for this mode (GDDRX1_RX.SCLK.Centered) hold for
inputs that go through the SCLK_CENTERED input delay, which the High-Speed
I/O Interface technical note prescribes for the mode and which makes up for
the clock's insertion delay. Without that delay the data would reach the
IDDRX1F earlier than the data sheet assumes, by the 39 taps that nextpnr
programs for SCLK_CENTERED (0.975 ns at the assumed step), which would move
0.975 ns from the hold side to the setup side. ``rgmii_rx`` has the delay,
so the row for it is zero.

.. list-table:: RGMII receive setup
   :header-rows: 1
   :widths: 36 10 12 42

   * - Term
     - ns
     - Kind
     - Source
   * - TsetupT of the PHY
     - 1.200
     - standard
     - RGMII Version 2.0, Timing Specifics, TsetupT (integrated delay)
   * - board RXC-to-RXD mismatch
     - -0.050
     - assumed
     - board
   * - IDDRX1F setup
     - -0.520
     - data sheet
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, GDDRX1_RX.SCLK.Centered, -8
   * - SCLK_CENTERED input delay left out
     - 0.000
     - assumed
     - zero while rgmii_rx has its SCLK_CENTERED DELAYG, 39 taps (0.975 ns) without it
   * - **margin**
     - **0.630**
     -
     -

.. list-table:: RGMII receive hold
   :header-rows: 1
   :widths: 36 10 12 42

   * - Term
     - ns
     - Kind
     - Source
   * - TholdT of the PHY
     - 1.200
     - standard
     - RGMII Version 2.0, Timing Specifics, TholdT (integrated delay)
   * - board RXC-to-RXD mismatch
     - -0.050
     - assumed
     - board
   * - IDDRX1F hold
     - -0.520
     - data sheet
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, GDDRX1_RX.SCLK.Centered, -8
   * - SCLK_CENTERED input delay left out
     - 0.000
     - assumed
     - zero while rgmii_rx has its SCLK_CENTERED DELAYG, 39 taps (0.975 ns) without it
   * - **margin**
     - **0.630**
     -
     -

Each of the five IDDRX1F inputs has a DELAYG with
``DEL_MODE("SCLK_CENTERED")`` in front of it, which the data sheet's figures
assume. Without it the hold side lost 0.975 ns and came to -0.345 ns. The
check reads ``rgmii_rx`` and expects the two rows for the missing delay to be
zero only while the delay cells are there.

MDIO and PHY reset
------------------

The MDIO master divides ``core_clk`` by 38 (``HALF_PERIOD`` 19 in
``mdio_master``), so MDC has a period of 405.3 ns. It changes MDIO one core
cycle after MDC falls. It reads MDIO through a two-stage ``cdc_sync`` and
shifts it in as MDC rises, so the pin is sampled two core cycles before
MDC rises. Clause 22 asks for 10 ns of setup and hold at the PHY and lets
the PHY answer up to 300 ns after MDC rises. The board figures assume one
bus to all four PHYs.

.. list-table:: MDIO write setup at the PHY
   :header-rows: 1
   :widths: 36 10 12 42

   * - Term
     - ns
     - Kind
     - Source
   * - MDIO driven to MDC rising, 18 core cycles
     - 192.000
     - design
     - mdio_master, HALF_PERIOD 19, drive one cycle after MDC falls, core_clk from clock_reset
   * - MDC-to-MDIO skew at the card pins
     - -5.000
     - assumed
     - fabric registers to pins, not timed by nextpnr
   * - board MDC-to-MDIO skew
     - -1.000
     - assumed
     - board
   * - PHY setup
     - -10.000
     - standard
     - IEEE 802.3, clause 22, MDIO timing relationship to MDC
   * - **margin**
     - **176.000**
     -
     -

.. list-table:: MDIO write hold at the PHY
   :header-rows: 1
   :widths: 36 10 12 42

   * - Term
     - ns
     - Kind
     - Source
   * - MDC rising to the next MDIO change, 20 core cycles
     - 213.333
     - design
     - mdio_master, HALF_PERIOD 19, core_clk from clock_reset
   * - MDC-to-MDIO skew at the card pins
     - -5.000
     - assumed
     - fabric registers to pins, not timed by nextpnr
   * - board MDC-to-MDIO skew
     - -1.000
     - assumed
     - board
   * - PHY hold
     - -10.000
     - standard
     - IEEE 802.3, clause 22, MDIO timing relationship to MDC
   * - **margin**
     - **197.333**
     -
     -

.. list-table:: MDIO read setup at the card
   :header-rows: 1
   :widths: 36 10 12 42

   * - Term
     - ns
     - Kind
     - Source
   * - MDC rising to the sample, 36 core cycles
     - 384.000
     - design
     - mdio_master, HALF_PERIOD 19, two-stage cdc_sync on mdio_in
   * - MDC register to pin
     - -6.000
     - assumed
     - fabric route and output buffer, not timed by nextpnr
   * - MDC trace to the farthest PHY
     - -2.000
     - assumed
     - board
   * - PHY output delay maximum
     - -300.000
     - standard
     - IEEE 802.3, clause 22, MDIO timing relationship to MDC
   * - MDIO trace back
     - -2.000
     - assumed
     - board
   * - MDIO pin to the first synchronizer stage
     - -4.000
     - assumed
     - input buffer, route and setup, not timed by nextpnr
   * - **margin**
     - **70.000**
     -
     -

.. list-table:: MDIO read hold at the card
   :header-rows: 1
   :widths: 36 10 12 42

   * - Term
     - ns
     - Kind
     - Source
   * - sample to MDC rising, two core cycles
     - 21.333
     - design
     - mdio_master, two-stage cdc_sync on mdio_in, core_clk from clock_reset
   * - PHY output delay minimum
     - 0.000
     - standard
     - IEEE 802.3, clause 22, MDIO timing relationship to MDC
   * - first synchronizer stage hold and clock skew
     - -1.000
     - assumed
     - fabric
   * - **margin**
     - **20.333**
     -
     -

The margins are wide enough that the management pins need no timing
constraints.

``phy_reset_n`` is held low for 275,000 ``clk25`` cycles after configuration
and then goes high through one more register (``antwren_top``), which is
11.00004 ms. With 10 ms it missed the assumed PHY pulse by the oscillator's
tolerance. It does not follow the core reset. Before configuration ends the
pin is not driven, and the budget does not count on a board pull-down that
would hold the PHYs in reset through configuration.

.. list-table:: PHY reset pulse
   :header-rows: 1
   :widths: 36 10 12 42

   * - Term
     - ms
     - Kind
     - Source
   * - phy_reset_n low after configuration, 275,001 clk25 cycles
     - 11.000
     - design
     - antwren_top, PHY_RESET_CYCLES, clk25 FREQUENCY in antwren.lpf
   * - oscillator tolerance, 100 ppm
     - -0.001
     - assumed
     - 25 MHz oscillator
   * - PHY minimum reset pulse
     - -10.000
     - assumed
     - PHY
   * - **margin**
     - **0.999**
     -
     -

With a 10 ms count there was no room for the oscillator's tolerance, and
the check failed. The PHYs' own figure replaces the assumed 10 ms once they
are chosen.

The check
---------

``scripts/check_io_budgets.py`` fails on any of these:

* an interface of the card, or one of its budgets, missing from the data;
* a term with no kind, or a kind other than the four above and the margin;
* a term without a source, or a standard or data-sheet term that does not
  cite RGMII Version 2.0, IEEE 802.3 clause 22 or the data sheet;
* a design term without a key, or a keyed term that differs from what the
  repository gives by more than 0.5 ps (0.5 us for the PHY reset);
* a condition of a term that the repository does not meet, or cannot show;
* terms that do not add up to the stated margin, or a negative margin;
* a table of this document that differs from the data, and a budget with no
  table.

A figure that cannot be read (a missing file, or a line that no longer
matches) is an error, never a pass. These keys and conditions are read from
the repository:

===========================  =========================================================================
Key or condition             Read from
===========================  =========================================================================
``link_rx_ui``               ``antwren.lpf``, FREQUENCY of ``link_rx_clk_p``
``link_deskew``              ``link_rx_align`` lane delay width, ``link_phy_rx`` CLKDIVF and IDDRX2F
``link_slip``                ``link_rx_align``, the one-bit slip
``link_tap``                 ``sim/ecp5/ecp5_sim_pkg.sv``, ``delay_tap_ps``
``link_delay_range``         ``link_rx_align`` tap count and ``RX_DELAY`` width, with ``link_tap``
``link_tx_shift``            ``clock_reset``, link PLL dividers and phases, ``clk25`` FREQUENCY
``link_tx_hold_window``      as above, unit interval less the shift
``eth_txc_shift``            ``clock_reset``, core PLL CLKOS and CLKOS2
``rgmii_rx_missing_delay``   ``rgmii_rx``, DELAYG or DELAYF in front of the IDDRX1F cells
``mdio_*``                   ``mdio_master`` (``HALF_PERIOD``, drive and sample cycles), ``cdc_sync``
                             depth, core PLL
``phy_reset_time``           ``antwren_top``, ``PHY_RESET_CYCLES``, and ``clk25`` FREQUENCY
``link_rx_clock_pin``        Trellis database, pin function of ``link_rx_clk_p``, and ``link_phy_rx``
``rgmii_rxc_pins``           Trellis database, pin functions of ``rgmii_rxc``
``rgmii_rx_rate``            ``antwren.lpf``, FREQUENCY of ``rgmii_rxc``, at most 250 MHz
``link_tx_cells``            ``link_phy_tx``, clock lane pattern and edge clocks
``link_pll_left``            a LOCATE of the link PLL in ``antwren.lpf``, or BEL or LOC on ``link_pll``
``rgmii_tx_cells``           ``rgmii_tx``, and its clocks in ``eth_tx_port`` and ``antwren_top``
===========================  =========================================================================

``make io-check`` (``scripts/release_check.sh io-check``) runs
``check_constraints.py``, then ``check_io_budgets.py --self-test``, then the
check itself, and fails if any of them fails.

The self-test runs each case of ``tests/cases/io_budgets``. A case changes
lines of the data, this document or the RTL in memory, and it passes only if
the check then gives the expected message, which the unchanged tree does not
give.

=====================  ==========================================================  ==========================================
Case                   Planted fault                                               Message
=====================  ==========================================================  ==========================================
``negative_margin``    host jitter of 0.8 ns, margin restated                      margin -0.073 ns is negative
``missing_interface``  every RGMII receive row removed                             interface 'RGMII receive' has no budget
``missing_budget``     the PHY reset budget removed                                lacks the budget 'PHY reset pulse'
``no_source``          an assumed term without a source                            no source
``unmarked``           a host figure with no kind                                  kind '' is not one of ...
``wrong_sum``          a stated margin 1 ns above the sum                          the terms add up to 13.658, not ...
``wrong_citation``     a data-sheet term citing another document                   must cite ECP5 and ECP5-5G Family ...
``typed_shift``        1.833 ns of TXC shift typed into the data                   1.833 ns but the repository gives 2.0000
``sign``               the unit interval added in the delay range                  1.667 ns but the repository gives -1.6667
``document``           a deskew of 21 ns shown in this document                    row 'deskew, ...' differs
``core_pll_phase``     ``CLKOS2_FPHASE`` 3 in ``clock_reset``                      2.000 ns but the repository gives 1.8333
``link_pll_phase``     ``CLKOS_FPHASE`` 2 on the link PLL                          0.833 ns but the repository gives 0.4167
``link_frequency``     ``link_rx_clk_p`` constrained at 312.5 MHz                  but the repository gives 1.6000
``rxc_pin``            ``rgmii_rxc[0]`` moved to E8 in the LPF                     rgmii_rxc[0] on E8, not a PCLK pin
``tap_step``           a 20 ps tap in ``ecp5_sim_pkg``                             3.175 ns but the repository gives 2.5400
``mdc_divider``        ``HALF_PERIOD`` 20 in ``mdio_master``                       192.000 ns but the repository gives ...
``mdio_missing``       ``mdio_master.sv`` taken out of the tree                    rtl/core/mdio_master.sv not found
``input_delay``        a DELAYG with SCLK_CENTERED added to ``rgmii_rx``           0.975 ns but the repository gives 0.0000
=====================  ==========================================================  ==========================================

Results
-------

The first run of the check, on the tree before the fixes below, found four
errors. Each was fixed in the design, and the check now reports the margins
of the tables above with no error, and ``--self-test`` catches all 18 cases.

==================================  ====================================================================
Budget                              Error found and fix
==================================  ====================================================================
Link transmit setup at the host     link PLL site not fixed. The link PLL is now placed at the
                                    upper-left site by a BEL attribute (Clock and reset plan)
Link transmit hold at the host      the same
RGMII receive hold                  margin -0.345 ns. Each RGMII receive input now has a DELAYG in
                                    SCLK_CENTERED mode, and both sides have 0.630 ns
PHY reset pulse                     margin -0.001 ms. The count is now 275,000 cycles (11 ms)
==================================  ====================================================================

Hold inside the device
----------------------

``scripts/hold_check.py`` bounds hold on every routed run, and ``flow/pnr.sh``
stops the stage when it fails. nextpnr-ecp5 0.11 does look for hold
violations, but its timing engine gives the ECP5 global clock nets no delay,
so it sees no clock skew at all and cannot find the violations that skew
causes. For each clocked input the check takes the earliest arrival from
nextpnr's detailed timing report and requires it to exceed the input's hold
time plus the clock skew between the two tiles::

    margin = earliest arrival - hold time - skew

The earliest arrival runs from the launching clock edge, so it already holds
the source's clock-to-output (0.329 to 0.395 ns for a slice flip-flop) and
the logic and routing on the way, each at its minimum. The inputs checked are
the data, clock enable and set/reset pins of slice flip-flops, the write
ports of LUT RAM and every clocked pin of a block RAM. Paths between clocks
are left to the crossing check.

The hold times come from the Trellis timing database for speed grade 8
(``$TRELLIS_DB``), taking the largest of the database's three figures for
each pin.

==========================  ===========  ======
Pin                         Cell         Hold
==========================  ===========  ======
DI, M                       slice        0.232
CE                          slice        0.116
LSR                         slice        0.000
WD, WAD0 to WAD3            LUT RAM      0.278
WRE                         LUT RAM      0.000
AD, DI                      block RAM    0.030
CE, WE, CS                  block RAM    0.154
==========================  ===========  ======

The table gives the largest figure of each group, and the check uses each
pin's own.

The database gives a slice's DI and M a setup time of zero and a hold time of
0.213 to 0.232 ns, and CE zero and 0.116 ns, which looks like the two figures
swapped. They are not swapped on the way into the tools. Trellis's SDF reader
(``timing/util/parse_sdf.py`` of the Trellis installation) takes the first
value of each SETUPHOLD entry as setup and the second as hold, the order of
the SDF standard, and nextpnr-ecp5 (``getPortClockingInfo`` in
``ecp5/arch.cc``, read in the published source, since the installed
binary carries none) copies the database's setup and hold of SLOGICB into its
own for a flip-flop's DI, M, CE and LSR. The same reader gives the slice's
LSR a setup of 0.187 to 0.287 ns with no hold, and a block RAM's data inputs
0.179 ns of setup and 0.030 ns of hold, so it does not swap the columns in
general. Setup and hold in the tools are therefore the vendor's own slice
figures, and whether the vendor's zero setup is right cannot be settled here
without its data sheet's register figures, which we do not have. We keep the
database's figures for the sign-off, and every release record also gives the
least margin of each run with 0.232 ns added to each clock's worst path
(``scripts/seed_summary.py``), the margin that remains if the vendor's setup
were in fact 0.232 ns. For hold we take the database as it stands, which is
the safe reading.

The clock skew is assumed: 0.30 ns between two tiles, and none when a
flip-flop feeds one in its own tile. The tools carry no figure for it. The
Trellis timing database holds delays for the fabric routing and for the
cells, but none for the global clock network (its interconnect classes are
all fabric spans and the slice and block RAM internals, with nothing for the
spines, branches or DCCs), and nextpnr's timing engine treats ECP5 global
nets as having no delay. The skew term therefore stays an assumption until a
figure for the clock tree can be had from the vendor's timing model or the
data sheet.

An earlier version of the check added the clock-to-output to the arrival a
second time, which made every margin 0.395 ns too large, and it assumed a
hold time of 0.10 ns.

=====  ==============================  ==============================  =========================================
Run    Old check, worst margin (ns)    This check, worst margin (ns)   Worst input
=====  ==============================  ==============================  =========================================
A, 1   0.591                           0.108                           block RAM address, ``core_clk``
A, 2   0.591                           0.027                           block RAM address, three clocks
A, 3   0.591                           0.027                           block RAM address
A, 4   0.591                           0.166                           slice M
B, 1   0.591                           0.108                           block RAM address
B, 2   0.597                           0.027                           block RAM address
B, 3   0.693                           0.027                           block RAM address
B, 4   0.597                           0.108                           block RAM address
=====  ==============================  ==============================  =========================================

These are the routed designs of ``make release`` on a fresh clone of 40ccec6,
checked again with this tree's ``python3 scripts/hold_check.py report.json
routed.json`` in each run folder (see the run record Crossing, hold and
shell checks on the release routing). Every run passes, with 79,016 inputs checked in A and
83,736 in B. The margin is thin: the worst inputs are block RAM address pins
whose source register sits in the next tile, 0.332 ns from the clock edge
with 0.005 ns of hold, and an assumed skew of 0.33 ns instead of 0.30 ns
would fail four of the eight runs. With a skew of 1 ns the check fails on
the crossing test design (``hold-skew`` in the Clock crossing check's test
cases), which shows that it can. The inputs of IOLOGIC (the data that the
fabric hands to ODDRX1F and ODDRX2F, and the delay controls) are not
checked, because the database gives no hold time for ODDRX1F.

In ``make release`` at 0e5e750 (Release 1.0, ``runs/``) every one of the
eight runs passes: the worst margin is 0.027 ns on A seeds 2 to 4 and B
seeds 2 and 4, and 0.108 ns on the other three, each at a block RAM address
input.

Shell of the two images
-----------------------

The shell, with these budgets, must be the same in both images.
``scripts/check_shell.py`` compares the two routed designs of the committed
seed and fails on any difference. From the textual configurations that
nextpnr writes (``--textcfg``) it reads every tile of the PIO, PIC, BANKREF,
ECLK, PLL, DQS and DDRDLL types, which hold the PIO, IOLOGIC, DELAYF and
DELAYG settings, the bank settings, the edge clocks and CLKDIVF, and both
PLLs, and it compares every line, routing arcs included. The one exception
is the route of the reference clock into a PLL, which follows placement.
Some I/O paths are set in the routing tile beside the pin instead, so the
check also takes from every other tile the arcs that join a delay to its
IOLOGIC, an edge clock to a lane or a clock pin to its clock input. Link
lane 3's delay and edge clock arcs sit in such a tile (``MIB_R22C0``), and
so do the clock inputs of two RXC pins (``MIB_R0C67``).
From the routed netlists it compares every I/O buffer, IOLOGIC, edge clock
buffer, divider and PLL by name: its type, its site, its settings and the
clock nets on its clock pins. It requires exactly two PLLs.

It then checks two things in each image on its own. Every link and RGMII
data pin, and the two forwarded clock outputs, must have its first register
(an input) or its last register (an output) in the IOLOGIC at the pin's site,
as an IDDRX1F, IDDRX2F, ODDRX1F, ODDRX2F or I/O flip-flop, with nothing in
the fabric between the pin and that register. The pins come from the LPF by
name. Every DELAYF and DELAYG must also be programmed with the taps that its
RTL asks for: ``DEL_VALUE`` in ``USER_DEFINED`` mode, otherwise the figure
that nextpnr's packer uses for the mode (39 taps for ``SCLK_CENTERED``). The
check reads the Yosys netlists for the modes.

Last, every shell cell must lie in its placement region. The check reads
the regions and member lists of ``flow/floorplan.py`` without running it
and applies the script's rules to each routed netlist: logic, flip-flops
and block RAMs by the prefix of their names, a LUT that feeds a flip-flop
through DI with that flip-flop, and the carry chains and LUT RAM of the
units in ``CLUSTER_MEMBERS`` whole. Every cell of the register block
(``core.regs.``) must be held so, and a floorplan that does not hold the
register block's chains and LUT RAM is an input error. The link's and the
ports' chains and LUT RAM are not held by the floorplan, so the check only
counts how many of their cells lie outside the unit's region. The link
lane registers, which the floorplan fixes beside their IOLOGIC, are counted
apart.

``make shell`` runs the check's test cases (``tests/cases/shell/run.sh``,
about 20 seconds), the check on both variants at seed ``$SEED`` and the
comparison of both images with release 1.0's record (below). The exit status
is 0 on a pass, 1 on a difference or a rule broken, and 2 when an input is
missing or a line of it cannot be read.

=========  ================================================================  ====
Case       Input                                                             Exit
=========  ================================================================  ====
same       two builds of a small design that differ only in fabric logic     0
delay      the same, with one link receive delay of B set a tap longer       1
lane-arc   B's configuration with a delay arc in the routing tile of a pin   1
fabric     B captures one RGMII data input in a fabric register              1
centered   an RGMII input with ``DELAYG`` in ``SCLK_CENTERED`` mode          1
moved      B's routed netlist with the link PLL on another site              1
region     B's routed netlist with a register-block carry cell moved out     1
           of its region (the case design has a register block with a
           carry chain and a LUT RAM, held by ``tests/cases/shell/
           floorplan.py``)
output     B's routed netlist with an RGMII output driven past its ODDRX1F   1
missing    B's configuration missing                                         2
cut        B's configuration with a line that is not a configuration line    2
short      an LPF without the ``rgmii_txc`` pins                             2
loose      a floorplan without ``CLUSTER_MEMBERS``                           2
=========  ================================================================  ====

The check once failed on the RGMII receive delays, which ``read_slang``
set to 0 taps with an explicit ``DEL_VALUE`` that overrode the
``SCLK_CENTERED`` figure. Synthesis now unsets that value
(``flow/synth.sh``). On the seed-1 images of 0e5e750, built again for the
record below, the check passes: 172 tile sections and 141 cells alike, both
PLLs on their sites (``X2/Y94/EHXPLL_LL`` and ``X1/Y4/EHXPLL_UL``), all 61
link and RGMII pins registered in their IOLOGIC, and the 28 delays of each
image as the RTL asks, the 20 RGMII inputs at 39 taps and the eight link
lanes at 64.

Record of release 1.0
~~~~~~~~~~~~~~~~~~~~~

The shell must also stay where release 1.0 put it, so that the board, these
budgets and the link delay settings made for 1.0 serve every later image.
``constraints/shell_release_1.0.txt`` holds what the two seed-1 images of
0e5e750 share on the board side, one fact a line, and ``make release``
compares every routed image of both variants on all four seeds with it. A
seed that missed a clock is compared all the same, and a missing image
fails the step. ``make shell`` compares the committed seed only.

No entry names a cell or a net of the RTL, and none holds general routing,
so re-placing the core or redrawing a placement region leaves the record as
it is. An entry is a kind, a key and the rest of the line:

.. list-table::
   :header-rows: 1
   :widths: 10 16 56 18

   * - Kind
     - Key
     - Content
     - Lines at 0e5e750
   * - ``device``
     - device
     - the device of the configuration
     - 1
   * - ``tile``
     - configuration tile
     - every line that the comparison of two images reads, less any arc
       through general routing (there were none)
     - 1,278 in 172 tiles
   * - ``site``
     - site
     - type and every parameter of each I/O buffer, IOLOGIC, ECLKSYNCB,
       edge clock buffer, CLKDIVF and PLL, and each I/O buffer's LPF
       attributes (``IO_TYPE``, ``DIFFRESISTOR`` and the like)
     - 1,391 at 141 sites
   * - ``pin``
     - port
     - the PIO site of the pin
     - 70
   * - ``register``
     - link or RGMII pin
     - direction, IOLOGIC site, mode and the data ports in use, or
       ``outside its IOLOGIC`` when the register rule above fails
     - 61
   * - ``delay``
     - link or RGMII input
     - taps programmed in its IOLOGIC
     - 28
   * - ``clock``
     - site
     - for each clock pin of those cells, the site and output that drives
       it and the global buffers on the way, without their sites
       (``CLKDIVF X0/Y46/CLKDIV1 CDIVX through DCCA`` for the link receive
       lanes' ``CLK``)
     - 90 at 71 sites

A change of one lane delay, of a PLL divider or phase or of a pin's IOLOGIC
mode therefore shows as a ``tile`` line, and in most cases as a ``site``,
``delay`` or ``register`` line that names the pin or site.

The record leaves out, because the global clock router or the placer
decides them:

* which global buffer (DCC) each clock takes, and the route into it. Port
  3's RXC (``X69/Y0``) reaches its buffer through general routing, and so
  does ``clk25`` on its way to the core PLL (the link PLL takes it from the
  pad), so the delays of those two routes can change with placement
  although the record does not.
* the first fabric register of each link lane, which the floorplan fixes
  beside its IOLOGIC (Floorplan, Link lanes), and every placement region.

The file begins with the commands that made it. To write it again, clone
the repository, check out 0e5e750, run ``make pnr-A pnr-B SEED=1`` in the
clone, and run ``check_shell.py --write-record`` from this tree on the
clone's two images. The script refuses to write when the two images differ
on any line or break the register rule. A digest of the entries sits in the
header, so a record edited by hand fails the comparison with exit status 2.

The seed-1 bitstreams of that rebuild have the SHA-256 that the run record
Release 1.0 gives, so the record is that of the released images. The check
reads the routed netlist and the configuration of each image, about 6
seconds each. Its test cases are listed in Verification (Shell record
cases), and the run that made the record and checked the current images
against it is Shell record of release 1.0 (``runs/``).

What the budgets leave out
--------------------------

* No figure was measured on hardware, and nextpnr reports none of these
  paths. The fabric paths to the MDC and MDIO pins are covered by assumed
  terms, not by the routed delays.
* Signal integrity enters only as the assumed jitter, interference and
  mismatch terms. The LVDS levels and termination are the standard's and are
  not budgeted.
* The GDDRX1 data-sheet figures are not yet confirmed against the data
  sheet, as noted above.
* The eye search is checked in simulation with the 25 ps tap of the model,
  so a different tap step on silicon changes the placement term, the delay
  range and the lane skew together.
