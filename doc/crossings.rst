Clock crossing check
====================

Every signal that leaves its clock domain must land on one of the
synchronizers of ``rtl/common``, appear in the committed list of crossings,
and stay inside its bound in the routed design. nextpnr cannot do this for
us. It ignores ``set_false_path``, and it reports paths between unrelated
clocks only as information, so ``scripts/check_crossings.py`` reads the
routed netlist and nextpnr's timing report and checks every crossing itself.
It also looks for bits that cross apart and meet again on the far side
(Reconvergence, below). The synchronizers and the reasons for each crossing
are in the Clock and reset plan, Crossings.

How the check works
-------------------

The check first finds the clock domain of every flip-flop, block RAM port,
LUT RAM write port and I/O register. It follows the clock net back through
DCCA and ECLKSYNCB buffers, and the edge clock buffers that nextpnr adds,
until it reaches a root, which is a PLL output, a CLKDIVF output or a clock
pin. Each root is one domain, so two clocks from one
PLL are unrelated for the check, as they are for the design. The frequency
comes from the LPF for a pin, from the divider settings for a PLL output and
from ``DIV`` for a CLKDIVF. A pin clock that only feeds an edge clock buffer
takes the buffer's name, which is how ``link_rx_clk_p`` becomes
``link_rx_eclk``. The LOCK output of a PLL belongs to no clock and shows up
as ``async``.

An input pin is ``async`` too, unless its buffer reaches a clock input, in
which case it is a clock root as above. In our design only the MDIO pin is
such an input. A pin that goes into an IOLOGIC register is not followed,
because those captures are source-synchronous and belong to the I/O timing
budgets, but a pin that reaches the fabric through an input delay alone
(``INDD``) is.

It then walks back from every register input through LUTs, carry cells,
LUT RAM read ports and RAMW cells to the registers that drive it. An input
reached from another domain is a crossing. Each crossing is classified by
where it lands, and the table below gives what is allowed there.

==============  ===========================================  ===============================================  ==================================================
Synchronizer    Lands on                                     Structure required                               Bound
==============  ===========================================  ===============================================  ==================================================
two-flop        data input of ``cdc_capture``                straight from a register or an input pin, no     none for a quasi-static bit, otherwise the
                                                             logic, and the first stage feeds only registers  listed number of destination periods
                                                             of its domain
gray            data input of ``cdc_capture``                as two-flop, for every bit of the bus            skew below the faster period, delay below one
                                                                                                              destination period
reset           asynchronous reset of ``cdc_release``        the stage takes a constant or the stage before   none
                                                             it, on the same reset net
handshake       data input of ``cdc_data_capture``           every source register inside the same            two destination periods
                                                             ``cdc_handshake``
memory          LUT RAM read path into a read-side register  sources are LUT RAM cells of one memory          one read period
memory          a block RAM written and read on two clocks   none, the path is inside the block               none
clock-control   edge clock stop, divider reset, DDR reset    straight from a register                         none
==============  ===========================================  ===============================================  ==================================================

Anything else is unsynchronized and fails. That includes a crossing into an
ordinary register, into a synchronous reset or clock enable, into the write
port of a memory, and logic in front of a first stage. A crossing fails too
when it is missing from the list, when the list gives another synchronizer or
another number of bits, or when it is over its bound. A row of the list that
matches nothing fails as well, because a synchronizer that synthesis removed
must not pass unnoticed. A design with flip-flops on two or more clocks in
which the check finds no crossing at all fails, and so does a netlist or
report that cannot be read, a cell type the check does not model, or a clock
it cannot trace.

A block RAM pin belongs to the clock of its port letter, so ``DIB3`` is
written on ``CLKB``. The 36-bit mode is the exception. Yosys can map a
memory with one write and one read port to ``PDPW16KD`` (512 words of 36
bits), and nextpnr turns that into a ``DP16KD`` of data width 36 in which
``DIA`` and ``DIB`` together are the write data on ``CLKA`` and ``DOA`` and
``DOB`` the read data on ``CLKB``. The check reads every ``DI`` and ``DO``
pin of such a block that way. Eleven blocks of the design were in this mode
before release 1.2, all on one clock. The transmit stamp FIFOs (100 bits
over three blocks per port) are the first written and read on two clocks,
and before the check knew the mode, it took their ``DIB`` pins for
unsynchronized ``eth_tx_clk`` inputs and their ``DOA`` pins for
``eth_tx_clk`` sources, about 400 findings on one image.

Register names
~~~~~~~~~~~~~~

The check finds synchronizer registers by their RTL names, ``cdc_capture``,
``cdc_release`` and ``cdc_data_capture``, and takes the instance path in front
of the name as the crossing's name. These names do not always survive into the
routed netlist. nextpnr keeps a single name per net, and Yosys names a
flip-flop after whichever of the net's aliases wins its own ranking. The last
stage of every ``reset_sync`` is named after its output ``rst`` (``core_rst``
at the top), and in our syntheses one bit of ``peer_to_tx.cdc_data_capture``
was renamed ``replay.peer_request``, because ``dst_data`` feeds a port below.
For this reason the check also reads the Yosys netlist that the routing was
made from (``--synth``), where every alias of every net is kept, and matches
the flip-flop by its cell name, which nextpnr does not change. A reset stage
whose name is lost is still found without it, as the next stage in a chain on
the same reset net. A renamed ``cdc_data_capture`` bit is not, so without
``--synth`` such a bit fails as unsynchronized.

Yosys also merges registers that do the same thing. When two synchronizers
sample one signal on one clock, as ``up_to_core`` and bit 0 of
``link_reset.status_sync`` both sample ``link_up``, a single first stage is
left with the names of both, and the check counts it in both instances.

The rule that keeps this working is simple. A synchronizer register is named
``cdc_capture``, ``cdc_release`` or ``cdc_data_capture``, and no other
register in the design uses these names. The flow keeps the Yosys netlist
next to the routed one, so renames by aliasing do no harm.

Routed delays
~~~~~~~~~~~~~

The delays come from nextpnr's own timer. With ``--detailed-timing-report``
the report lists, for every register input, the arrival time from each
launching clock, from the clock edge at the source register to the input, as
an earliest and a latest figure. For a synchronizer input driven straight
from a register this is clock-to-output plus the routed net, which is exactly
the delay we want. Clock insertion delay is not in it. Where an input sees
more than one launching clock, the check cannot tell the figures apart in the
report and takes the latest of them, which is safe because the path from the
input's own clock also has to meet that clock's period.

A LUT RAM read is the exception. nextpnr has no timing arc from the write
clock to the RAM output, so the report carries only the path from the read
address, and the routed netlist carries no delays at all. We confirmed this
on a design whose only path between two clocks ran through a LUT RAM:
nextpnr reported no path between them. The Trellis timing database does give
the arc, as the ``WCK`` to ``F`` delay of ``SDPRAME``, 0.706 to 0.717 ns at
speed grade 8. The check therefore takes the write-clock path as that
database figure, the largest one, plus the latest read-side arrival at the
read register. The read-side arrival contains the route and logic from the
RAM output to the register, and also the read address's clock-to-output,
route and RAM read, which are never negative, so the sum is an upper bound on
the write-clock path and not an estimate. It is pessimistic by those read-side
terms, 0.5 to 0.6 ns on our routing. ``--speed`` picks the database's speed
grade (8 unless given), and the database is found under ``$TRELLIS_DB`` (by
default ``/usr/local/share/trellis/database``). A missing database or arc is
an error.

Bounds
~~~~~~

Consecutive steps of a Gray pointer are at least one source period apart. If
the bits of the bus reach the first stage within less than one period of the
faster clock of the two, which is never longer than the source period, a
sample sees at most one step in flight, so it reads either the old pointer or
the new one. The skew is the latest arrival of any bit minus the earliest of
any bit. The whole delay must also stay below one destination period, so a
pointer is never more than one destination cycle older than the
synchronizer's own two cycles. For ``core_clk`` at 93.75 MHz and
``eth_tx_clk`` at 125 MHz the skew bound is 8.0 ns both ways, and the delay
bound is 10.67 ns into the core and 8.0 ns into the Ethernet side.

A handshake launches its request toggle on the same edge as the held value.
Let the request land in the first stage at destination edge ``e1``. It
reaches the second stage at ``e1 + T`` and the capture register takes the
held value at ``e1 + 2T``, where ``T`` is the destination period. The held
value therefore has the request's own delay plus two destination periods to
settle, and two destination periods is the safe figure when the request is
fast. For the statistics handshake into ``core_clk`` that is 21.3 ns.

The request and acknowledge of ``cdc_handshake`` and ``cdc_reset`` get one
destination period, as the clock and reset plan asks. A LUT RAM read gets one
read period, the same as a pointer. Quasi-static levels, reset assertions, the
internal path of a block RAM and the clock start-up controls get none.

A bound that ends in ``ns`` in the list is in nanoseconds. Each port's
receive stamp mark (``g_port[p].receive.stamping.mark_sync``, RXC to
``eth_tx_clk``) has 1.5 ns, because its routed delay goes straight into the
receive stamp's error (Specification, Receive stamp error), and a seed that
routes it longer fails the check. The mark is a 2-bit Gray count, listed as
``gray``, so its two bits must also arrive within 8 ns of each other. Note
that the figure is nextpnr's arrival, which holds the mark register's
clock-to-output as well as the route. The check therefore holds the route
itself 0.4 ns below the 1.5 ns that the error budget allows. The test cases
``mark-tight`` and ``mark-over`` show such bounds failing on a two-flop and
on a Gray pair, and ``mark-loose`` and ``stamps`` passing.

The hardware clock's two handshakes (``clock.command_crossing``, 81 bits
into ``eth_tx_clk``, and ``clock.answer_crossing``, 106 bits into
``core_clk``) and each port's stamp handshake
(``g_port[p].receive.stamping.stamp_crossing``, 34 bits into RXC) get two
destination periods like the statistics handshake. The answer carries 110
bits in the RTL, but the four low bits of the fraction are always zero,
because the increment's fraction has 28 bits and the fraction register 32,
so synthesis keeps 106 capture registers. ``stamp_reset`` takes each port's
abort request into ``eth_tx_clk`` and has no bound, like the other reset
synchronizers. The transmit stamp FIFOs are ``async_fifo`` instances with
their memory in block RAM, listed like the transmit FIFOs.

For every two-flop and reset synchronizer the table also gives the settling
slack, the destination period minus the routed delay from the first stage to
the second. It is the time left for a metastable first stage to resolve. The
setup time of the second stage is not taken off.

The crossing list
-----------------

``constraints/crossings.csv`` lists every intended crossing, one row per
synchronizer instance and direction.

==============  ==============================================================================
Column          Meaning
==============  ==============================================================================
crossing        instance path of the synchronizer, or of the memory, ``*`` matches any text
from, to        source and destination domains as the check names them
synchronizer    ``two-flop``, ``gray``, ``reset``, ``handshake``, ``memory`` or ``clock-control``
bits            number of destination registers or memory outputs
bound           ``none``, the bound in destination periods, or in ns when it ends in ``ns``
==============  ==============================================================================

A ``cdc_sync`` whose bits come from several domains, such as
``link_reset.status_sync``, takes one row per source domain. A new
synchronizer needs its row before the check passes. A synchronizer on an
input pin has ``async`` as its source, as ``core.mdio.pin_sync`` does.

Reconvergence
-------------

Two bits that cross through separate synchronizers can settle a destination
cycle apart. Logic that combines them can then see a value that the source
never had, for one cycle. A binary count that steps from 01 to 10 is the
usual example: the far side can see 00 or 11 in between. The check looks for
every place where this can happen.

It takes each first stage of a ``two-flop`` or ``gray`` synchronizer as one
synchronized bit, follows it through the later stages of its synchronizer,
and then forward through LUTs, carry cells, RAMW cells and LUT RAM read ports
to the first registers, LUT RAM write ports and block RAM ports it reaches.
Two or more bits from one source domain meet when they reach the inputs of
one register or memory cell. They also meet when they reach different bits
of one state machine, which the check takes to be the bits of one register
(one RTL name) that read each other through logic. Each meeting is reported
once per set of synchronizers, with the places where it happens. Bits that
come from different source domains do not count, and neither do the two
outputs of one merged first stage.

A meeting passes when every bit of it comes from one synchronizer that the
crossing list calls ``gray``, since the check already bounds that bus's skew.
Any other meeting must be in ``constraints/reconvergence.csv`` with the rule
that makes it safe, or the check fails. A row of that list that matches
nothing fails as well.

=============  ==========================================================================
Column         Meaning
=============  ==========================================================================
synchronizers  instance paths of the synchronizers that meet, separated by spaces, ``*``
               matches any text
from, to       source and destination domains, ``*`` matches any text
rule           ``gray``, ``handshake``, ``qualifier``, ``exclusive`` or ``independent``
=============  ==========================================================================

===========  ====================================================================================
Rule         Why the meeting is safe
===========  ====================================================================================
gray         the bits are one Gray code that steps by one, so a sample is the old or the new value
handshake    the bits are the two levels of a four-phase handshake, and the logic is right for
             every order in which they can change
qualifier    one of the bits is a qualifier that holds the others out of use while they change,
             and releases them only after they have settled
exclusive    the bits are read in different states of one machine, so no decision depends on
             two of them and a late bit acts as a later change of that bit alone
independent  the bits are unrelated levels, each judged over a window far longer than the
             skew between them, so a late bit only moves the decision to a later window
===========  ====================================================================================

The list is the designer's word, as the crossing list is. The check does not
prove the rule.

The routed designs of the release run (seed 1, see Crossings on the release
routing) have 79 meetings in each variant, the same ones in A and B. Sixteen
are single Gray buses and pass as such: ``committed_sync`` and ``read_sync``
of each receive buffer and ``length_rd_sync`` and ``word_rd_sync`` of each
transmit FIFO. The other 63 are listed, and ``g_port[*]`` and
``rgmii_rxc[*]`` stand for the four ports.

.. list-table:: Listed meetings on the release routing
   :header-rows: 1
   :widths: 45 12 43

   * - Synchronizers that meet
     - Rule
     - Reason
   * - ``reset_bridge.a_sync`` or ``reset_bridge.b_sync`` of a ``cdc_reset``, alone (22 per variant)
     - handshake
     - The two bits are the far side's request and acknowledge. Each is a level of its own four-phase exchange, and ``hold`` and ``clear`` are ORs of them that are right for either order of arrival.
   * - A FIFO pointer with the reset bridge of its own side: ``length_rd_sync`` or ``length_wr_sync`` of ``transmit.fifo``, and ``wr_pointer_sync`` or ``rd_pointer_sync`` of ``receive.buffer.events``, ``core_to_tx`` and ``receiver.buffer.crossing`` (20 per variant)
     - qualifier
     - The hold from the bridge is up before the far side clears its pointer, and drops only a cycle after the bridge has seen the far side released, so the pointer is never used while it jumps to zero (Clock and reset plan).
   * - ``req_sync`` or ``ack_sync`` of a ``cdc_handshake`` with its own ``reset_bridge`` sync, in ``transmit.statistics``, ``ack_to_tx``, ``peer_to_tx``, ``limits_to_tx`` and ``limit_to_core`` (16 per variant)
     - qualifier
     - The hold masks the request and acknowledge while a reset clears them. In normal running the hold is steady and only one toggle moves.
   * - ``receive.buffer.state_sync`` with ``receive.buffer.toggle_sync`` (4)
     - qualifier
     - ``in_frame`` is used only after the RXC toggle has been steady for 128 core cycles, when RXC has stopped and ``in_frame`` cannot change.
   * - ``receive.buffer.events.reset_bridge.b_sync`` with ``state_sync`` and ``toggle_sync`` in ``cut_pending`` (4)
     - qualifier
     - ``cut_pending`` is set from ``in_frame`` only under the rule above, and cleared by the event FIFO's own qualified output or by a restart, which needs 16 changes of the toggle.
   * - ``receive.buffer.speed_sync`` with ``receive.buffer.toggle_sync`` in the held-down state (4)
     - independent
     - The in-band speed and the RXC toggle are unrelated levels. The speed bit is ORed over a window of 256 cycles and the toggle counted over the same window, so a skew of a cycle or two between them moves a decision by at most one window and never forms a value that neither source had.
   * - Two ``link_rx_clk`` bits of ``link.logic_part.protocol.flags_to_tx`` (1)
     - exclusive
     - ``peer_ready`` is read only in ``TRAIN`` and ``rx_recovering`` only between packets, in different states of the sender's ``state``.

The counts in the table are those of the release routing, before the time
stamps. The stamped tree has 117 meetings, and the 38 new ones are all of
kinds already in the table or passing as one Gray bus:

- a ``reset_bridge.b_sync`` alone (``handshake``, 14), in each
  ``transmit.stamps``, in each ``transmit.statistics`` now that its hold is
  registered, in ``clock.command_crossing`` and ``clock.answer_crossing``,
  and in each ``receive.stamping.stamp_crossing``,
- a pointer of ``transmit.stamps`` with its own side's bridge sync
  (``qualifier``, 8),
- ``req_sync`` or ``ack_sync`` with its own bridge sync (``qualifier``, 12),
  in the clock's two handshakes and each port's stamp handshake,
- each port's ``receive.stamping.mark_sync`` (4), a Gray pair, which meets
  in ``captured`` and ``captured_mark``.

Some of these meet in the reader's own registers, as the statistics
handshake's do in ``ev_tx_bytes``. The command handshake gives its hold to
``dst_valid`` directly, so the bridge's two bits meet in the clock's
command state machine (``kind``, ``value``, ``state``), and each port's
stamp handshake does the same into ``stamp`` and ``stamp_valid`` on RXC. On
the source sides ``src_ready`` reaches the register block's
``clock_ready_seen`` and the stamp's ``pending``. The rule holds for all of
them, because the hold keeps the value out of use while a reset clears the
toggles.

``flags_to_tx`` was the only meeting outside the library's own structures.
The transmitter now takes aligned, peer ready and peer control seen through
registers that clear them while ``rx_held`` is set (Host link, Training), so
``peer_ready`` and ``rx_recovering`` meet only after a register, which the
check does not find, and the list no longer has the row. The ``exclusive``
rule still holds for them, and it rests on reading ``link_tx_sender`` as it
stands. ``rx_held_sync`` meets those three flags in the masking registers.
That meeting is safe because ``rx_held`` only ever forces them clear, and
the flags are already clear on ``link_rx_clk`` before ``rx_held`` falls.

Running it
----------

``flow/pnr.sh`` must run nextpnr with ``--detailed-timing-report`` so that
``report.json`` holds the arrivals. Then

::

    python3 scripts/check_crossings.py BUILD/pnr-A-seed1/routed.json \
        --report BUILD/pnr-A-seed1/report.json --synth BUILD/synth-A/antwren_A.json

checks one run against the list. Without a netlist argument it checks both
variants under ``$BUILD_DIR`` at seed ``$SEED`` (1 unless set), which is what
``make crossings`` does. ``make release`` runs it on all four seeds, so the
marks' routes are bounded on every image. ``--list``, ``--reconvergence`` and ``--lpf`` point
to other lists and constraints, and ``--rst`` prints the crossing table in
the form used below. The reconvergence table follows the crossing table. The
exit status is 0 when everything passes, 1 when a crossing or a meeting fails
and 2 when an input (the netlists, the report, either list, the LPF or the
timing database) cannot be read or understood. Without ``--report`` every
bounded crossing fails.

Test cases
~~~~~~~~~~

``tests/cases/crossings/run.sh`` synthesizes eight small designs with Yosys
(``read_slang`` and ``synth_ecp5``), places and routes them with nextpnr for
the LFE5U-85F in CABGA381 (``crossings.lpf`` in the same folder), runs the
check on each and on altered inputs, and fails unless every result is the
expected one. It also runs the hold check of I/O timing on the good design.
Its output goes to ``$BUILD_DIR/crossings-cases``, and it takes about 40
seconds. Each design has its crossing list (``NAME.csv``) next to it, and a
reconvergence list (``NAME.reconvergence.csv``) where it needs one.

==================  ==============================================================  ====  ===============================================
Case                Design or input                                                 Exit  Reason
==================  ==============================================================  ====  ===============================================
good                two ``async_fifo`` (LUT RAM and EBR), ``cdc_sync``,             0
                    ``cdc_handshake``, ``reset_sync``, three clocks
raw                 a ``core_clk`` register sampled by an ``eth_tx_clk`` register   1     takes ``core_clk`` without a synchronizer
gray_lut            Gray code made by XOR gates between counter and ``cdc_sync``    1     logic before the first stage
none                two clocks and no crossing                                      1     no crossings found
pin                 an input pin with no clock, taken in by ``cdc_sync``            0     (its row must show ``pin_sync`` from ``async``)
pin-raw             an input pin straight into the logic of two flip-flops          1     takes async without a synchronizer
pin-unlisted        the pin design checked against a list without its row           1     not in the crossing list
pin-lost            the pin list checked against the raw pin design                 1     listed but not found
reconverge          two bits of a binary count through two ``cdc_sync``, decoded    1     neither listed nor one Gray bus
                    together on the far side
reconverge-listed   the same with the meeting listed                                0
reconverge-lost     the good design with the same meeting listed                    1     listed but not found
reconverge-cut      the good design with its reconvergence list cut mid-row         2     malformed
slow                the good design with every reported delay made 20 times longer  1     over the bound
mark-loose          the good design with ``level_sync`` bounded at 6 ns             0
mark-tight          the same bounded at 0.05 ns                                     1     over the bound
stamps              a 2-bit Gray mark from ``rxc`` under 1.5 ns, and a 72-bit       0     (its rows must show the memory's 72 bits and
                    ``async_fifo`` whose block RAMs are in the 36-bit mode                the mark's 1.5 ns bound)
stamps-unlisted     the stamps design checked against a list without the memory     1     not in the crossing list
mark-over           the stamps design with the mark's bound at 0.05 ns              1     over the bound
unlisted            the good design checked against an empty list                   1     not in the crossing list
no-report           the good design without ``--report``                            1     no timing report
broken              a routed netlist cut short                                      2     not valid JSON
hold                hold check of the good design                                   0
hold-skew           the same with 1 ns of skew                                      1     a negative margin
hold-broken         the same with the report cut short                              2     not valid JSON
==================  ==============================================================  ====  ===============================================

Crossings on the release routing
--------------------------------

The table below is the check's ``--rst`` output for variant A, from the
routed design of ``make release`` on a fresh clone of 40ccec6 (seed 1,
static placer and floorplan hook, every clock met). The RTL, constraints and
flow of that commit are those of this tree apart from the list rows, and the
check was run on the saved results with the list of this tree. All 171
crossings pass. A row under ``g_port[*]`` or a pin pattern stands for all its
copies, with the worst figures among them, and delays and bounds are in ns.

=========================================================================  ============  =============  =============  ======  ====  =====  =====  ====  ==========  ============  ======
crossing                                                                   from          to             synchronizer   copies  bits  delay  bound  skew  skew bound  settle slack  result
=========================================================================  ============  =============  =============  ======  ====  =====  =====  ====  ==========  ============  ======
``clocks.core_reset``                                                      clk25         core_clk       reset          1       3                                     9.71          pass
``clocks.eth_tx_reset``                                                    clk25         eth_tx_clk     reset          1       3                                     7.30          pass
``clocks.lock_sync``                                                       async         clk25          two-flop       1       2                                     39.22         pass
``core.mdio.pin_sync``                                                     async         core_clk       two-flop       1       1     5.66                            9.03          pass
``g_port[0].receive.buffer.abort_reset``                                   core_clk      rgmii_rxc[0]   reset          1       3                                     7.29          pass
``g_port[0].receive.buffer.accept_sync``                                   core_clk      rgmii_rxc[0]   two-flop       1       1     0.97                            6.47          pass
``g_port[0].receive.buffer.clear_reset``                                   core_clk      rgmii_rxc[0]   reset          1       3                                     7.29          pass
``g_port[0].receive.buffer.clear_sync``                                    rgmii_rxc[0]  core_clk       two-flop       1       1     0.94   10.67                    9.89          pass
``g_port[0].receive.buffer.committed_sync``                                rgmii_rxc[0]  core_clk       gray           1       10    1.15   10.67  0.28  8.00        9.53          pass
``g_port[0].receive.buffer.events.memory``                                 rgmii_rxc[0]  core_clk       memory         1       17    2.98   10.67                                  pass
``g_port[0].receive.buffer.events.rd_pointer_sync``                        core_clk      rgmii_rxc[0]   gray           1       5     1.14   8.00   0.27  8.00        6.84          pass
``g_port[0].receive.buffer.events.reset_bridge.a_sync``                    core_clk      rgmii_rxc[0]   two-flop       1       2     1.34   8.00                     6.64          pass
``g_port[0].receive.buffer.events.reset_bridge.b_sync``                    rgmii_rxc[0]  core_clk       two-flop       1       2     1.41   10.67                    9.47          pass
``g_port[0].receive.buffer.events.wr_pointer_sync``                        rgmii_rxc[0]  core_clk       gray           1       5     1.14   10.67  0.27  8.00        9.48          pass
``g_port[0].receive.buffer.read_sync``                                     core_clk      rgmii_rxc[0]   gray           1       11    1.41   8.00   0.56  8.00        6.37          pass
``g_port[0].receive.buffer.state_sync``                                    rgmii_rxc[0]  core_clk       two-flop       1       5     1.13                            9.29          pass
``g_port[0].receive.buffer.toggle_sync``                                   rgmii_rxc[0]  core_clk       two-flop       1       1     0.76                            9.75          pass
``g_port[0].receive.buffer.words``                                         rgmii_rxc[0]  core_clk       memory         1       64                                                  pass
``g_port[*].transmit.fifo.length_rd_sync``                                 eth_tx_clk    core_clk       gray           4       6     1.41   10.67  0.48  8.00        8.81          pass
``g_port[*].transmit.fifo.length_wr_sync``                                 core_clk      eth_tx_clk     gray           4       6     1.20   8.00   0.37  8.00        6.55          pass
``g_port[*].transmit.fifo.lengths``                                        core_clk      eth_tx_clk     memory         4       11    3.94   8.00                                   pass
``g_port[*].transmit.fifo.reset_bridge.a_sync``                            eth_tx_clk    core_clk       two-flop       4       2     1.53   10.67                    8.98          pass
``g_port[*].transmit.fifo.reset_bridge.b_sync``                            core_clk      eth_tx_clk     two-flop       4       2     1.37   8.00                     6.38          pass
``g_port[*].transmit.fifo.word_rd_sync``                                   eth_tx_clk    core_clk       gray           4       11    1.36   10.67  0.64  8.00        8.60          pass
``g_port[*].transmit.fifo.words``                                          core_clk      eth_tx_clk     memory         4       64                                                  pass
``g_port[*].transmit.statistics``                                          eth_tx_clk    core_clk       handshake      4       11    1.41   21.33                                  pass
``g_port[*].transmit.statistics.ack_sync``                                 core_clk      eth_tx_clk     two-flop       4       1     1.06   8.00                     6.46          pass
``g_port[*].transmit.statistics.req_sync``                                 eth_tx_clk    core_clk       two-flop       4       1     1.41   10.67                    9.48          pass
``g_port[*].transmit.statistics.reset_bridge.a_sync``                      core_clk      eth_tx_clk     two-flop       4       2     1.33   8.00                     6.63          pass
``g_port[*].transmit.statistics.reset_bridge.b_sync``                      eth_tx_clk    core_clk       two-flop       4       2     1.42   10.67                    8.44          pass
``g_port[1].receive.buffer.abort_reset``                                   core_clk      rgmii_rxc[1]   reset          1       3                                     6.75          pass
``g_port[1].receive.buffer.accept_sync``                                   core_clk      rgmii_rxc[1]   two-flop       1       1     1.22                            6.53          pass
``g_port[1].receive.buffer.clear_reset``                                   core_clk      rgmii_rxc[1]   reset          1       3                                     7.30          pass
``g_port[1].receive.buffer.clear_sync``                                    rgmii_rxc[1]  core_clk       two-flop       1       1     0.97   10.67                    9.31          pass
``g_port[1].receive.buffer.committed_sync``                                rgmii_rxc[1]  core_clk       gray           1       10    1.19   10.67  0.34  8.00        9.50          pass
``g_port[1].receive.buffer.events.memory``                                 rgmii_rxc[1]  core_clk       memory         1       17    2.73   10.67                                  pass
``g_port[1].receive.buffer.events.rd_pointer_sync``                        core_clk      rgmii_rxc[1]   gray           1       5     1.11   8.00   0.40  8.00        6.40          pass
``g_port[1].receive.buffer.events.reset_bridge.a_sync``                    core_clk      rgmii_rxc[1]   two-flop       1       2     1.17   8.00                     7.22          pass
``g_port[1].receive.buffer.events.reset_bridge.b_sync``                    rgmii_rxc[1]  core_clk       two-flop       1       2     1.17   10.67                    9.34          pass
``g_port[1].receive.buffer.events.wr_pointer_sync``                        rgmii_rxc[1]  core_clk       gray           1       5     1.14   10.67  0.24  8.00        9.30          pass
``g_port[1].receive.buffer.read_sync``                                     core_clk      rgmii_rxc[1]   gray           1       11    1.40   8.00   0.69  8.00        6.39          pass
``g_port[1].receive.buffer.state_sync``                                    rgmii_rxc[1]  core_clk       two-flop       1       5     1.00                            8.85          pass
``g_port[1].receive.buffer.toggle_sync``                                   rgmii_rxc[1]  core_clk       two-flop       1       1     1.12                            9.88          pass
``g_port[1].receive.buffer.words``                                         rgmii_rxc[1]  core_clk       memory         1       64                                                  pass
``g_port[2].receive.buffer.abort_reset``                                   core_clk      rgmii_rxc[2]   reset          1       3                                     5.35          pass
``g_port[2].receive.buffer.accept_sync``                                   core_clk      rgmii_rxc[2]   two-flop       1       1     1.63                            7.30          pass
``g_port[2].receive.buffer.clear_reset``                                   core_clk      rgmii_rxc[2]   reset          1       3                                     7.30          pass
``g_port[2].receive.buffer.clear_sync``                                    rgmii_rxc[2]  core_clk       two-flop       1       1     1.66   10.67                    8.82          pass
``g_port[2].receive.buffer.committed_sync``                                rgmii_rxc[2]  core_clk       gray           1       10    1.42   10.67  0.51  8.00        9.08          pass
``g_port[2].receive.buffer.events.memory``                                 rgmii_rxc[2]  core_clk       memory         1       17    2.93   10.67                                  pass
``g_port[2].receive.buffer.events.rd_pointer_sync``                        core_clk      rgmii_rxc[2]   gray           1       5     2.08   8.00   0.87  8.00        5.87          pass
``g_port[2].receive.buffer.events.reset_bridge.a_sync``                    core_clk      rgmii_rxc[2]   two-flop       1       2     1.58   8.00                     6.88          pass
``g_port[2].receive.buffer.events.reset_bridge.b_sync``                    rgmii_rxc[2]  core_clk       two-flop       1       2     1.25   10.67                    8.75          pass
``g_port[2].receive.buffer.events.wr_pointer_sync``                        rgmii_rxc[2]  core_clk       gray           1       5     1.20   10.67  0.48  8.00        9.43          pass
``g_port[2].receive.buffer.read_sync``                                     core_clk      rgmii_rxc[2]   gray           1       11    1.63   8.00   0.71  8.00        6.60          pass
``g_port[2].receive.buffer.state_sync``                                    rgmii_rxc[2]  core_clk       two-flop       1       5     1.23                            8.82          pass
``g_port[2].receive.buffer.toggle_sync``                                   rgmii_rxc[2]  core_clk       two-flop       1       1     0.97                            9.96          pass
``g_port[2].receive.buffer.words``                                         rgmii_rxc[2]  core_clk       memory         1       64                                                  pass
``g_port[3].receive.buffer.abort_reset``                                   core_clk      rgmii_rxc[3]   reset          1       3                                     5.28          pass
``g_port[3].receive.buffer.accept_sync``                                   core_clk      rgmii_rxc[3]   two-flop       1       1     1.42                            6.80          pass
``g_port[3].receive.buffer.clear_reset``                                   core_clk      rgmii_rxc[3]   reset          1       3                                     7.29          pass
``g_port[3].receive.buffer.clear_sync``                                    rgmii_rxc[3]  core_clk       two-flop       1       1     1.11   10.67                    9.89          pass
``g_port[3].receive.buffer.committed_sync``                                rgmii_rxc[3]  core_clk       gray           1       10    1.44   10.67  0.59  8.00        9.04          pass
``g_port[3].receive.buffer.events.memory``                                 rgmii_rxc[3]  core_clk       memory         1       17    2.87   10.67                                  pass
``g_port[3].receive.buffer.events.rd_pointer_sync``                        core_clk      rgmii_rxc[3]   gray           1       5     1.39   8.00   0.35  8.00        6.55          pass
``g_port[3].receive.buffer.events.reset_bridge.a_sync``                    core_clk      rgmii_rxc[3]   two-flop       1       2     0.97   8.00                     7.29          pass
``g_port[3].receive.buffer.events.reset_bridge.b_sync``                    rgmii_rxc[3]  core_clk       two-flop       1       2     0.94   10.67                    9.71          pass
``g_port[3].receive.buffer.events.wr_pointer_sync``                        rgmii_rxc[3]  core_clk       gray           1       5     1.38   10.67  0.53  8.00        9.06          pass
``g_port[3].receive.buffer.read_sync``                                     core_clk      rgmii_rxc[3]   gray           1       11    1.16   8.00   0.32  8.00        6.62          pass
``g_port[3].receive.buffer.state_sync``                                    rgmii_rxc[3]  core_clk       two-flop       1       5     1.34                            9.34          pass
``g_port[3].receive.buffer.toggle_sync``                                   rgmii_rxc[3]  core_clk       two-flop       1       1     0.92                            9.66          pass
``g_port[3].receive.buffer.words``                                         rgmii_rxc[3]  core_clk       memory         1       64                                                  pass
``link.logic_part.protocol.ack_to_tx``                                     link_rx_clk   link_tx_clk    handshake      1       13    1.40   13.33                                  pass
``link.logic_part.protocol.ack_to_tx.ack_sync``                            link_tx_clk   link_rx_clk    two-flop       1       1     1.17   6.67                     5.96          pass
``link.logic_part.protocol.ack_to_tx.req_sync``                            link_rx_clk   link_tx_clk    two-flop       1       1     0.78   6.67                     5.50          pass
``link.logic_part.protocol.ack_to_tx.reset_bridge.a_sync``                 link_tx_clk   link_rx_clk    two-flop       1       2     1.00   6.67                     5.29          pass
``link.logic_part.protocol.ack_to_tx.reset_bridge.b_sync``                 link_rx_clk   link_tx_clk    two-flop       1       2     0.97   6.67                     5.41          pass
``link.logic_part.protocol.core_to_tx.memory``                             core_clk      link_tx_clk    memory         1       67    3.41   6.67                                   pass
``link.logic_part.protocol.core_to_tx.rd_pointer_sync``                    link_tx_clk   core_clk       gray           1       5     1.13   10.67  0.27  6.67        9.30          pass
``link.logic_part.protocol.core_to_tx.reset_bridge.a_sync``                link_tx_clk   core_clk       two-flop       1       2     1.01   10.67                    9.71          pass
``link.logic_part.protocol.core_to_tx.reset_bridge.b_sync``                core_clk      link_tx_clk    two-flop       1       2     1.16   6.67                     5.66          pass
``link.logic_part.protocol.core_to_tx.wr_pointer_sync``                    core_clk      link_tx_clk    gray           1       5     1.54   6.67   0.49  6.67        5.50          pass
``link.logic_part.protocol.crc_error_to_core.toggle_sync``                 link_rx_clk   core_clk       two-flop       1       1     1.14                            9.89          pass
``link.logic_part.protocol.flags_to_tx``                                   core_clk      link_tx_clk    two-flop       1       2     1.37                            4.96          pass
``link.logic_part.protocol.flags_to_tx``                                   link_rx_clk   link_tx_clk    two-flop       1       4     1.39                            5.02          pass
``link.logic_part.protocol.limit_to_core``                                 link_rx_clk   core_clk       handshake      1       16    1.38   21.33                                  pass
``link.logic_part.protocol.limit_to_core.ack_sync``                        core_clk      link_rx_clk    two-flop       1       1     0.94   6.67                     5.89          pass
``link.logic_part.protocol.limit_to_core.req_sync``                        link_rx_clk   core_clk       two-flop       1       1     0.78   10.67                    9.71          pass
``link.logic_part.protocol.limit_to_core.reset_bridge.a_sync``             core_clk      link_rx_clk    two-flop       1       2     1.24   6.67                     5.65          pass
``link.logic_part.protocol.limit_to_core.reset_bridge.b_sync``             link_rx_clk   core_clk       two-flop       1       2     1.02   10.67                    9.96          pass
``link.logic_part.protocol.limits_to_tx``                                  core_clk      link_tx_clk    handshake      1       80    1.43   13.33                                  pass
``link.logic_part.protocol.limits_to_tx.ack_sync``                         link_tx_clk   core_clk       two-flop       1       1     1.12   10.67                    9.96          pass
``link.logic_part.protocol.limits_to_tx.req_sync``                         core_clk      link_tx_clk    two-flop       1       1     1.13   6.67                     5.85          pass
``link.logic_part.protocol.limits_to_tx.reset_bridge.a_sync``              link_tx_clk   core_clk       two-flop       1       2     1.11   10.67                    9.96          pass
``link.logic_part.protocol.limits_to_tx.reset_bridge.b_sync``              core_clk      link_tx_clk    two-flop       1       2     1.11   6.67                     5.55          pass
``link.logic_part.protocol.peer_to_tx``                                    link_rx_clk   link_tx_clk    handshake      1       25    1.21   13.33                                  pass
``link.logic_part.protocol.peer_to_tx.ack_sync``                           link_tx_clk   link_rx_clk    two-flop       1       1     0.97   6.67                     5.96          pass
``link.logic_part.protocol.peer_to_tx.req_sync``                           link_rx_clk   link_tx_clk    two-flop       1       1     0.78   6.67                     5.96          pass
``link.logic_part.protocol.peer_to_tx.reset_bridge.a_sync``                link_tx_clk   link_rx_clk    two-flop       1       2     0.94   6.67                     5.55          pass
``link.logic_part.protocol.peer_to_tx.reset_bridge.b_sync``                link_rx_clk   link_tx_clk    two-flop       1       2     0.91   6.67                     5.55          pass
``link.logic_part.protocol.receiver.buffer.crossing.memory``               link_rx_clk   core_clk       memory         1       68    3.56   10.67                                  pass
``link.logic_part.protocol.receiver.buffer.crossing.rd_pointer_sync``      core_clk      link_rx_clk    gray           1       5     1.59   6.67   0.54  6.67        5.49          pass
``link.logic_part.protocol.receiver.buffer.crossing.reset_bridge.a_sync``  core_clk      link_rx_clk    two-flop       1       2     1.36   6.67                     5.55          pass
``link.logic_part.protocol.receiver.buffer.crossing.reset_bridge.b_sync``  link_rx_clk   core_clk       two-flop       1       2     1.18   10.67                    9.47          pass
``link.logic_part.protocol.receiver.buffer.crossing.wr_pointer_sync``      link_rx_clk   core_clk       gray           1       5     0.97   10.67  0.27  6.67        9.55          pass
``link.logic_part.protocol.replay_to_core.toggle_sync``                    link_tx_clk   core_clk       two-flop       1       1     1.00                            8.68          pass
``link.logic_part.protocol.trained_to_rx``                                 link_tx_clk   link_rx_clk    two-flop       1       1     0.91                            5.50          pass
``link.logic_part.protocol.up_to_core``                                    link_tx_clk   core_clk       two-flop       1       1     1.18                            9.89          pass
``link.logic_part.resets.status_sync``                                     clk25         core_clk       two-flop       1       1     0.92                            9.62          pass
``link.logic_part.resets.status_sync``                                     link_rx_clk   core_clk       two-flop       1       2     1.02                            9.47          pass
``link.logic_part.resets.status_sync``                                     link_tx_clk   core_clk       two-flop       1       1     1.18                            9.89          pass
``link.logic_part.rx_reset``                                               core_clk      link_rx_clk    reset          1       3                                     5.96          pass
``link.logic_part.tx_reset``                                               core_clk      link_tx_clk    reset          1       3                                     5.88          pass
``link.phy_rx.divider``                                                    core_clk      link_rx_clk    clock-control  1       1                                                   pass
``link.phy_rx.edge_sync``                                                  core_clk      link_rx_eclk   clock-control  1       1                                                   pass
``link.phy_tx.clock_edge_sync``                                            core_clk      link_txc_eclk  clock-control  1       1                                                   pass
``link.phy_tx.data_edge_sync``                                             core_clk      link_tx_eclk   clock-control  1       1                                                   pass
``link.phy_tx.divider``                                                    core_clk      link_tx_clk    clock-control  1       1                                                   pass
``link_rx_data_p[*]``                                                      core_clk      link_rx_clk    clock-control  8       1                                                   pass
``link_tx_clk_p``                                                          core_clk      link_tx_clk    clock-control  1       1                                                   pass
``link_tx_data_p[*]``                                                      core_clk      link_tx_clk    clock-control  8       1                                                   pass
=========================================================================  ============  =============  =============  ======  ====  =====  =====  ====  ==========  ============  ======

Variant B, from the same release run, has the same 171 crossings, and all of
them pass. Seeds 2 to 4 of both variants give the same result. The largest
use of a bound is a LUT RAM read in both variants: ``core_to_tx.memory``,
3.41 ns of 6.67 ns in A, and ``g_port[0].transmit.fifo.lengths``, 4.24 ns of
8.0 ns in B, each with the write-clock bound of Routed delays. The largest
skew of a Gray bus is 0.96 ns against 8.0 ns (B,
``g_port[1].receive.buffer.events.wr_pointer_sync``), and the smallest settling
slack is 4.96 ns (``flags_to_tx`` into ``link_tx_clk``).

``core.mdio.pin_sync`` shows a delay of 5.66 ns from the MDIO pin. It has no
bound, because MDIO is sampled two core cycles before MDC rises, and its
timing is in the MDIO budgets of I/O timing.

``limit_to_core`` carries the host's receive buffer limit to the forwarder
(five rows).
``core_to_tx.memory`` carries 67 of its 68 bits, because ``keep[0]`` is set
on every beat and never read, so synthesis drops that bit.

An earlier synthesis of the same design, from before ``link_up`` in
``link_tx_sender`` became a register, failed the check. ``link_up`` was then
a LUT of two registers, and it reached the first stages of ``up_to_core`` and
``link_reset.status_sync`` through that LUT.

Receive ports
~~~~~~~~~~~~~

Each receive port has 14 crossings between its RXC and ``core_clk``, all in
``g_port[p].receive.buffer``. The check names an RXC domain after its pin
(``rgmii_rxc[0]`` to ``rgmii_rxc[3]``), so the list gives each of them once
per port, 56 rows in all. The receive buffer cannot use ``cdc_reset`` for its
own reset, because RXC may be stopped for good. The core sets two reset chains
on the RXC side at once and reads one of them back instead.

======================  ==========  ==============  ====  ==========  ===================================================
Crossing in ``buffer``  Direction   Synchronizer    Bits  Bound       Carries
======================  ==========  ==============  ====  ==========  ===================================================
``clear_reset``         to RXC      reset           3     none        core reset of the write side
``abort_reset``         to RXC      reset           3     none        ``abort``, the reset of the MAC, the parser and the
                                                                      frame being written
``clear_sync``          to core     two-flop        1     one period  the clear chain's output, read back by the core
``accept_sync``         to RXC      two-flop        1     none        ``accept``, sampled once per frame
``toggle_sync``         to core     two-flop        1     none        RXC divided by four, for the clock-loss detector
``state_sync``          to core     two-flop        17    none        the MAC's ``in_frame``, its 12 falling-edge
                                                                      ``delimiter_ahead`` copies and in-band status
``committed_sync``      to core     Gray            10    one period  committed-frame count
``read_sync``           to RXC      Gray            11    one period  read pointer
``words``               to core     memory (EBR)    64    none        frame memory, read after the count has crossed
``events``              both        ``async_fifo``  17    one period  16-entry event FIFO in LUT RAM, with 5-bit
                                                                      pointers and its own ``cdc_reset``
======================  ==========  ==============  ====  ==========  ===================================================

``accept``, ``in_frame``, ``delimiter_ahead`` and the in-band status are
quasi-static for their readers. The write side samples ``accept`` once, in the cycle after a start
delimiter, and a frame that starts while it changes is either taken or
refused, and counted either way. ``in_frame`` and ``delimiter_ahead`` are
read only when the clock has
just been declared lost, after eight core cycles without a change, and the
in-band status changes only between frames. The core decodes the 12
``delimiter_ahead`` bits together (Receive path, Loss of RXC), which is
safe only because they have stopped changing by then. The toggle needs no bound either,
because a sample one cycle late moves a change by one core cycle, well inside
the eight allowed. ``clear_sync`` has a bound because the core trusts the
committed count once it sees the chain released, and the count was cleared at
least two RXC edges before that release.

The rows of all four ports are in the release table above.

Time stamps
~~~~~~~~~~~

Release 1.2 adds 58 crossings, all in the shell. The clock's register
access takes two handshakes between ``core_clk`` and ``eth_tx_clk``, and
each port adds its receive mark, the stamp's way back to RXC and its
transmit stamp FIFO. Every handshake and FIFO below also has the
``req_sync``, ``ack_sync`` or pointer rows and the two ``reset_bridge`` rows
of its library block, bounded at one destination period.

=============================================  ===============  ==============  ====  ==========  ===============================================
Crossing                                       Direction        Synchronizer    Bits  Bound       Carries
=============================================  ===============  ==============  ====  ==========  ===============================================
``clock.command_crossing``                     core to Eth. TX  handshake       81    2 periods   command kind and value
``clock.answer_crossing``                      Eth. TX to core  handshake       106   2 periods   the time taken for a capture, less the
                                                                                                  fraction's four zero bits
``g_port[p].receive.stamping.mark_sync``       RXC to Eth. TX   Gray            2     1.5 ns      mark number of the last start delimiter
``g_port[p].receive.stamp_reset``              core to Eth. TX  reset           3     none        the port's abort, into the capture side
``g_port[p].receive.stamping.stamp_crossing``  Eth. TX to RXC   handshake       34    2 periods   mark number and stamp
``g_port[p].transmit.stamps.wr_pointer_sync``  Eth. TX to core  Gray            7     1 period    write pointer of the 64-entry stamp FIFO
``g_port[p].transmit.stamps.rd_pointer_sync``  core to Eth. TX  Gray            7     1 period    read pointer
``g_port[p].transmit.stamps.memory``           Eth. TX to core  memory (EBR)    100   none        stamp entries, in the 36-bit mode
=============================================  ===============  ==============  ====  ==========  ===============================================

The stamp FIFO is safe for the usual reason. An entry is written on the
same edge as the write pointer's Gray copy, and the core reads it only
after that copy has crossed, while the writer cannot reach the entry again
until the read pointer has crossed back.

We ran the check on the routed images of 5781f38, whose RTL is that of this
tree, with the lists of this tree. Both A images pass with 233 crossings
(the 171 of the release table, each port's ``receive.buffer.speed_sync``
and the 58 above) and 117 meetings. The mark figures are nextpnr's arrival at the first stage,
the latest of the two bits.

=========================  =========  ========  ========  =====================================  ================
Image                      Crossings  Meetings  Failures  ``mark_sync`` port 0, 1, 2, 3 (ns)     Worst mark skew
=========================  =========  ========  ========  =====================================  ================
A seed 1                   233        117       0         0.92, 0.94, 0.97, 1.16                 0.24 ns
A seed 2                   233        117       0         0.92, 1.14, 0.92, 1.02                 0.27 ns
=========================  =========  ========  ========  =====================================  ================

No routed B image of 5781f38 exists, because both B seeds stopped while
legalising. Packed but not placed (``nextpnr-ecp5 --pack-only``), B has
the same 233 crossings and 117 meetings, and every one of them matches its
row. Its 156 bounded crossings fail for want of routed delays, as they
must, so this says nothing about the mark's route in B. A floorplan trial
on the same RTL, whose regions are not in this tree, routed B on seeds 1
and 2. Seed 2 passes, with marks of 0.91 to 0.97 ns. Seed 1 fails on port
1's mark at 1.62 ns, a route of 1.22 ns between registers five columns
and five rows apart (Crossing check on the stamped tree, ``runs/``).

What the check does not cover
-----------------------------

- Timing at the pins. The delay from an input pin to its first stage is
  shown but not bounded, and the link and RGMII captures in IOLOGIC are not
  crossings. Both belong to the I/O timing budgets.
- The protocols themselves. The check takes the list's word that a ``gray``
  bus carries a Gray code that steps by one, that a handshake holds its value
  until acknowledged, that pulses into ``cdc_pulse`` are far enough apart,
  and that each listed meeting keeps its rule.
- Meetings after a further register. Synchronized bits that are registered
  apart and combined one or more cycles later, outside one state machine, are
  not found, and a state machine spread over registers of different names is
  taken as several. Bits of reset synchronizers, held values of handshakes
  and memory reads are not counted as synchronized bits. A listed pattern
  such as ``g_port[*].x g_port[*].y`` also matches ``x`` of one port with
  ``y`` of another.
- Hold and minimum delays, apart from the earliest arrival used in the skew.
- The exact write-clock path of a LUT RAM read, which is bounded from above
  as explained under Routed delays.
- Glitches on the logic in front of a reset synchronizer. Its assertion is
  asynchronous, so logic is allowed there and only the release is checked.
- The start-up order of the link clocks. The check only sees that the edge
  clock stop, divider reset and DDR resets come straight from registers. The
  order is the business of ``link_clock_start``.
