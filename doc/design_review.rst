Design review
=============

The plan was reviewed before design work by reading concrete cases through
it. Each row below is a fault that the review could show with a failing case,
the fix that the design carries, and the test or run that covers it. Rows
D1 to D5 come from a second reading of the plan, rows T1 to T9 from the
review of the time stamp and plain frame plan before its RTL, rows M1
onwards from the protocol models, and rows B1 onwards from the RTL, found by
reading it
against the documents or by its tests and checks. A test named here is in the top-level testbench unless it
says otherwise. Status gives the commit at which the top-level test last
passed in both variants, from a fresh clone through ``make ci``, or says why
it is still open. The unit tests named here run in ``make ci`` too, and
passed on the same tree. Every short-set test is also in the full set, which
passed in both variants (99 of 99) in ``make release`` from a fresh clone of
0e5e750, so the top-level tests of every row marked passed at be5a461
passed there again.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Template cells were neither credited nor released. The host's 512
       cell credits cover the whole store, so the 512th credited payload cell
       finds the free list empty, and at light load every send leaks its
       template cell (the store is gone after 512 sends).
     - serious
     - A descriptor costs one cell credit of its port. The header builder
       releases the template cell once, after loading its slot.
     - test ``many_small_sends``; Murphi pipeline model includes a template cell
     - passed at be5a461
   * - R2
     - Twenty queues on port 0 with 64 KB sends and 256-byte payload packets
       round-robin among them spend all 128 cells with no segment complete.
     - serious
     - QUEUE_CONFIG refuses a seventeenth enabled queue on a port. Sixteen
       blocked queues hold at most 16 x 7 = 112 cells.
     - test ``sixteen_queues``
     - passed at be5a461
   * - R3
     - A 45-segment send and a 2-segment send of one queue interleave on the
       wire when both are open.
     - serious
     - One open send per queue. The next send opens after the last segment
       of the previous one has gone to the header builder.
     - test ``back_to_back_sends``, per-queue order check
     - passed at be5a461
   * - R4
     - A bit flip in a template's destination address is copied into every
       segment with valid checksums and is never counted.
     - serious
     - The header builder checks template byte parity and fails the send.
     - test ``template_parity``
     - passed at be5a461
   * - R5
     - A short core PLL unlock leaves the link acknowledging packets that
       the core never sees, and the credit counts of the two ends disagree
       after the reset.
     - serious
     - A core reset holds the link in training, and the card's training
       flags say its state was reset.
     - test ``core_reset``
     - passed at be5a461
   * - R6
     - A link-side reset zeroes a FIFO's write pointer while the core's read
       pointer stays at 37, so the core reads stale data.
     - serious
     - Every dual-clock FIFO is reset from both sides and released by
       handshake.
     - test ``link_reset``; unit test of the dual-clock FIFO
     - passed at be5a461
   * - R7
     - The one control packet that raises a credit is lost and control
       packets are not replayed, so the class stalls for good.
     - serious
     - Absolute credit counts, resent at least every 8 us.
     - test ``lost_control``; Murphi link model
     - passed at be5a461
   * - R8
     - A send cut at byte 2,900 leaves a cell at count 2 with nothing left
       to release it.
     - lesser
     - The core flushes every unit, then rebuilds the free list with all
       512 cells. The link comes up only when the free count is 512.
     - test ``lock_loss``
     - passed at be5a461
   * - R9
     - 8 KB of replay buffer holds 682 minimal packets, more than an 8-bit
       sequence number can tell apart.
     - lesser
     - At most 128 packets outstanding.
     - test ``outstanding_128``
     - passed at be5a461
   * - R10
     - The last word of a segment also holds bytes of the next segment that
       ingest may be writing, and parity on those lanes is undefined.
     - lesser
     - Parity is checked only on the lanes that the segment uses.
     - test ``mid_word_end``
     - passed at be5a461
   * - R11
     - A 256-byte template and the descriptor fields do not fit a 64-word
       packet.
     - lesser
     - A descriptor packet may carry 72 payload words in both images.
     - test ``b_template_256``
     - passed at be5a461
   * - R12
     - One-segment sends need 4.13 Gb/s of the link, and an acknowledgement
       per 60-byte receive frame adds 0.38 Gb/s.
     - lesser
     - The worst case is derived in the specification, and
       acknowledgements are coalesced.
     - rate run with one-segment sends and 64-byte receive frames
     - passed in the rate run at 78206e7, both variants, 1.000000 of line rate on every port

   * - D1
     - A frame-end write pointer jumps from 0 to 190 words. Its Gray code
       changes four bits at once, so the far side can read 255 and take 65
       stale words.
     - serious
     - No pointer that jumps crosses as a Gray code. The transmit FIFO
       passes whole frames through a frame-length FIFO whose pointers step
       by one, and the link receiver moves only whole checked packets into
       its crossing FIFO.
     - unit tests of the transmit FIFO and link receiver
     - passed at be5a461
   * - D2
     - Lock is lost while a gather holds a staged header whose payload
       cells are then freed, reallocated and released again by the old
       segment.
     - serious
     - The flush stops and empties the scheduler, header builders, staging
       buffers, release streams and pending completions before the rebuild
       starts.
     - test ``lock_loss`` with staged headers
     - passed at be5a461
   * - D3
     - A bit error shortens a header's length, and the receiver cannot find
       the next packet, so one error costs a loss of lock.
     - serious
     - After a CRC error the receiver discards words until a run of 75 idle
       words. Every replay starts with such a run, and training is accepted
       only after 75 words of it.
     - test ``corrupt_header_length``
     - passed at be5a461
   * - D4
     - With 512-byte segments, ingest links a new cell after a tail cell
       that was already freed and given to another send, and that send's
       gather follows the wrong chain.
     - serious
     - Ingest writes no link when a segment ends exactly at a cell's end.
     - Murphi pipeline model; test ``segment_512``
     - passed at be5a461
   * - D5
     - When RXC stops, one rule rewinds the receive buffer to the last whole
       frame and another resets both of its pointers, so two good frames are
       lost or stale data is forwarded.
     - lesser
     - Only a core reset resets the receive buffer from both sides. When RXC
       stops, the committed write pointer and the read pointer are kept.
     - test ``rxc_stop``; receive port unit test
     - passed at be5a461

   * - M1
     - With the general "ahead" test applied to acknowledgements, an
       acknowledgement of exactly 128 outstanding packets is not ahead, so
       the window never reopens.
     - serious
     - An acknowledgement is checked against the transmitter's window.
     - link model; test ``full_window_ack``
     - passed at be5a461
   * - M2
     - A replay request with nothing outstanding is ignored, and the peer
       stays in framing recovery until new data and a 32 us timeout.
     - lesser
     - A request with nothing outstanding is answered with an idle run.
     - link model; test ``idle_link_recovery``
     - passed at be5a461 (the test cannot tell this rule from an idle
       link's own idle words)
   * - M3
     - With credit used up and nothing outstanding, both receivers in
       recovery discard each other's control packets and the link stays
       stuck for good.
     - serious
     - An end whose receiver is in recovery sends an idle run before every
       control packet.
     - link model; test ``both_recovery``
     - passed at be5a461 (without the receive path the credit-exhausted
       case is not reached)
   * - M4
     - An acknowledgement that arrives during a replay's idle run leaves the
       replay pointer on a freed packet, which is then resent from a reused
       slot.
     - serious
     - The acknowledgement moves the replay on past the packets it frees.
     - link model; test ``ack_during_replay``; link unit test
     - passed at be5a461
   * - M5
     - Ingest links a cell at which a segment ended, after that cell was
       freed and given to another port.
     - serious
     - No link out of a segment's last cell (same rule as D4).
     - pipeline model; test ``segment_512``; ingest unit test
     - passed at be5a461
   * - M6
     - A release right behind the cell's own count write reads the old
       count, and the cell leaks.
     - serious
     - A bypass from the write-back stage to the read stage.
     - pipeline model; cell store unit test
     - passed at be5a461
   * - M7
     - The rebuild runs while a gather still holds a segment, which later
       releases cells that were already handed out again.
     - serious
     - The rebuild starts only after every unit has been held in flush.
     - pipeline model; test ``lock_loss``
     - passed at be5a461
   * - M8
     - The rebuild starts before the count pipeline drains, and a cell
       ends up on the free list twice.
     - serious
     - The allocator waits for the pipeline to drain before it rebuilds.
     - pipeline model; cell store unit test
     - passed at be5a461
   * - B1
     - Sixteen queues on port 0 hold 112 cells and every slot. Queue 0 is
       disabled with its send still open, and queue 16 is then enabled on
       port 0, because only enabled queues were counted. Its send finds no
       slot and holds the port's last 16 cells, so port 0 stalls.
     - serious
     - A queue counts against its port while it is enabled or has sends
       outstanding.
     - registers unit test (refusal case, which failed before the fix);
       test ``disabled_queue_counts``
     - passed at be5a461

   * - B2
     - A replay timeout held off by a control packet whose request starts a
       replay fires again after that replay's idle run, giving a second
       replay.
     - lesser
     - A request that starts a replay also clears the replay timer.
     - link loopback unit test, request at timer expiry (7 of 17 releases
       gave two replays with the fix removed)
     - passed at be5a461

   * - B3
     - The PHYs are held in reset for 11 ms after configuration and give no
       RXC. A receive buffer whose core side waited for the RXC side of its
       reset handshake would keep the core's receive side in reset that
       long, and forever on a port with no PHY.
     - serious
     - The core side of each receive buffer leaves reset on its own and
       offers nothing, and the write side resets itself when RXC starts.
     - receive port unit test, power-up with no RXC
     - passed at be5a461

   * - B4
     - The steering unit hashes over 8 or 12 cycles. A host that writes
       RSS_KEY while a frame is being hashed gets a hash from neither the
       old nor the new key.
     - lesser
     - The key bytes that the hash reaches are copied in one cycle when the
       frame's hash starts.
     - steering unit test, key change between frames
     - passed at be5a461

   * - B5
     - RGMII receive hold came to -0.345 ns, because the data sheet's
       centred-clock figures assume the SCLK_CENTERED input delay, which the
       receive cells did not have.
     - serious
     - Each RGMII receive input has a DELAYG in SCLK_CENTERED mode. Both
       sides of the budget now have 0.630 ns.
     - I/O timing budget check
     - passed in the I/O budget check at 40ccec6

   * - B6
     - A 10 ms PHY reset pulse counted on ``clk25`` is 1 us short of an
       assumed 10 ms PHY minimum when the oscillator runs 100 ppm fast.
     - lesser
     - The pulse is 11 ms.
     - I/O timing budget check
     - passed in the I/O budget check at 40ccec6

   * - B7
     - The link sender held a wanted control packet back only while a data
       packet was offered. The offer dips for a cycle or two while a host
       control packet is applied, so a second control packet went ahead of
       a waiting data packet (``register_access`` at 221.82 us).
     - lesser
     - A data packet counts as waiting from its first offer until it is
       taken.
     - coalescing monitor bound to the link sender in every top-level test;
       tests ``register_access`` and ``outstanding_128``
     - passed at be5a461

   * - B8
     - A payload packet that found no free cell (a host over its cell
       credit) left its send open with its cells held until the next loss
       of lock.
     - lesser
     - Ingest closes the send with a record that the header builder turns
       into a release-only last segment with completion status 5.
     - test ``credit_overrun``; ingest unit test, overrun phase
     - passed at be5a461

   * - B9
     - A descriptor that finds no free cell (a host over its cell credit)
       was dropped with no completion, so the host waited for its send
       forever and had to retrain the link to recover the ring entry.
     - serious
     - The send completes with status 5 and no frame in its queue's order,
       its cells are freed and its payload packets are dropped as they
       arrive (Interface, Completions).
     - tests ``descriptor_no_cell`` and ``template_cell_refusal``; ingest
       unit test; reference model case
     - passed in the full set of ``make release`` at 0e5e750

   * - B10
     - A received frame already in the steering unit, the forwarder or the
       arbiter when the link lost lock was lost without being counted, so
       the port's receive counters did not add up to the frames it saw.
     - lesser
     - ``rx_link_drops`` counts every frame whose last word has left the
       port's buffer but whose last packet the link has not taken, into
       RX_LINK_DROPS (Receive path).
     - tests ``lock_loss_rx_in_core``, ``lock_loss`` and ``link_reset``
       with exact receive counts; unit test ``link_drops``
     - passed in the full set of ``make release`` at 0e5e750

   * - B11
     - A PHY that links at 100 Mb/s gives an RXC of 25 MHz, whose toggle
       changes every 80 ns against the clock-loss detector's 85 ns limit, so
       the port could flicker between running and lost. The card had no
       defined behaviour at 10 or 100 Mb/s.
     - serious
     - The port is held down at any speed but 1000 Mb/s (Interface, Port
       speed), and a lost RXC takes 128 core cycles without a change.
     - test ``port_speed`` at the pins; unit tests ``speed`` and gather
     - passed in the full set of ``make release`` at 0e5e750

   * - B12
     - Variant B's tunnel header path had never run at line rate. Every rate
       run sent plain TCP with 54-byte templates, and the transmit-only runs
       were in variant A only.
     - serious
     - Rate runs of B with tunneled sends, 256-byte templates and a mix of
       plain and tunneled sends, and both transmit-only runs in B.
     - ``make rates``: ``rate_tunnel_receive_full``,
       ``rate_tunnel_receive_small``, ``rate_template_256``, ``rate_mixed``
     - passed in ``make release`` at 0e5e750, every port at line rate

   * - B13
     - The crossing check traced crossings from flip-flops and could not see
       the MDIO pin's synchronizer, so its row was taken out of the list and
       losing the synchronizer would not have failed the check.
     - lesser
     - The check finds synchronizers that start at an input pin, and the
       row is back in the list.
     - crossing check cases ``pin`` and ``pin_raw``; ``make crossings``
     - passed in ``make release`` at 0e5e750 (175 crossings per variant)

   * - B14
     - Two bits synchronized separately from one domain and combined in the
       other could be seen in a mixed state, and the crossing check did not
       look for such reconvergence.
     - lesser
     - The check finds reconvergent synchronized bits and fails on any that
       is not listed with the rule that makes it safe (Clock crossings).
     - crossing check case ``reconverge``; ``make crossings``
     - passed in ``make release`` at 0e5e750 (83 meetings per variant)

   * - B15
     - Variant B missed link_rx_clk on seeds 3 and 4 (144.4 and 148.6 MHz),
       on a path from a receive lane's IOLOGIC across the die into the
       alignment logic, 5.52 ns of 6.92 ns in routing.
     - serious
     - Each lane is registered twice before any logic, and the floorplan
       fixes the first register beside the lane's IOLOGIC. The link's block
       RAMs are read through their output registers (Host link, Timing).
     - ``make seeds``, every clock of both variants on seeds 1 to 4
     - passed in ``make release`` at 0e5e750: link_rx_clk 165.2 to
       183.8 MHz on the eight runs

   * - B16
     - Every RGMII receive input was programmed with 0 taps of input delay,
       although ``rgmii_rx`` asks for SCLK_CENTERED (39 taps), because the
       netlist carried DEL_VALUE 0 and nextpnr programmed it over the mode.
       The receive hold budget was then -0.345 ns, not 0.630 ns.
     - serious
     - ``flow/synth.sh`` unsets DEL_VALUE on SCLK_CENTERED DELAYGs, which
       restores 39 taps (seen on the shell check's own test design).
     - shell check (``make shell``), which compares each DELAYG's taps with
       its mode in the routed configuration
     - passed in the shell check of ``make release`` at 0e5e750, 39 taps on every RGMII receive input

   * - B17
     - Port 0's receive pins lie in columns 13 to 18, and the placer put its
       receive buffer's core side and the RXC registers at its crossings
       near the core, 60 columns from its write side, so port 0's RXC
       missed 125 MHz on six of eight seeds (109.3 to 124.8 MHz).
     - serious
     - The legaliser had put 91 of port 0's RXC flip-flops 60 columns from
       the rest, for want of room beside its pins. The top region now runs
       over the link region's empty top rows (Floorplan, Placement of port
       0). Before that the abort and the read pointer got a second RXC
       register (kept), and regions per receive port stalled nextpnr's
       strict legaliser.
     - ``make seeds``
     - passed in ``make release`` at 0e5e750: port 0's RXC 174.7 to
       189.8 MHz on the eight runs

   * - B18
     - B missed link_tx_clk on seeds 1 and 2 of the release run of 03bbb34
       (146.0 and 146.7 MHz): the link sender decoded the control header's
       state and count into the reset of ``data_since_control`` (six LUT
       levels), and the replay store's take decision reached the enables of
       the skid buffer's registers through seven.
     - serious
     - The control period restarts from ``control_start`` with
       ``since_control`` set to the count it would have had, and the take
       decision reads a ``quiet`` register and a header bit made before the
       skid buffer (Host link, Transmit decisions from registers).
     - ``make seeds``; link loopback test with its five planted faults; an
       assertion on ``quiet``
     - passed in ``make release`` at 0e5e750: link_tx_clk 166.1 to
       183.1 MHz on the eight runs; link loopback test in ``make ci``

   * - B19
     - Once every clock met, the runs showed paths of six and seven LUT
       levels with little margin or a miss on one seed: the gather's pop
       into the chunk registers (B core_clk 95.7 MHz on the committed
       seed), the queue configuration write (A seed 2, 93.55 MHz), the MAC
       receiver's delimiter and count compares (B seed 1, port 3 RXC
       123.3 MHz) and the receive buffer's commit (A seed 1, port 2 RXC
       128.2 MHz).
     - serious
     - Each decode is a register of its own set from next values, with a
       simulation assertion that it equals the decode (Gather, Registers,
       Receive path).
     - ``make seeds``; gather unit test's full release queue; the
       assertions, each seen to fail once on a fault planted by hand (these
       faults are not in the planted-fault run)
     - passed in ``make release`` at 0e5e750: every clock on the eight
       runs, least margin 6.2% (B seed 4, core_clk 99.6 MHz); unit tests in
       ``make ci``

   * - B20
     - In B the outer UDP checksum takes the inner TCP range as summing to
       minus its pseudo-header, which holds only while the inner checksum
       is in the frame. A UDP send inside a tunnel whose inner checksum
       field is zero (no checksum) would have had a wrong outer checksum.
     - serious
     - One more program step subtracts the inner checksum that the
       template's zero field leaves out (Header builder, UDP sends).
     - tests ``udp_tunnel`` (inner checksum on and off, outer on and off)
       and ``udp_mixed`` in B; builder unit test's tunneled UDP layouts;
       reference model cases with the inner checksum off
     - passed at 76b462e (short set and builder unit test, both
       variants) and in the full set of ``make release`` at ccdb502; with the step removed by hand, a builder testbench with
       tunneled UDP sends failed in B
   * - B21
     - The README said that the timing database's slice setup (zero) and
       hold (0.232 ns) might be swapped, so every setup figure of the
       release could have been up to 0.23 ns optimistic and B seed 3's
       ``link_tx_clk`` (155.1 MHz at ccdb502) would then miss 150 MHz.
     - moderate
     - Trellis's SDF reader and nextpnr's ECP5 timing code were read: the
       figures reach nextpnr in the SDF's own order, unswapped, and the
       block RAM's entries of the same database have the usual shape
       (I/O timing, Hold). Whether the vendor's zero setup is right cannot
       be settled here, so the seed table gives each run's least margin
       also with 0.232 ns added to every clock's worst path.
     - ``scripts/seed_summary.py`` in ``make release``
     - open until the next release run gives both margins
   * - B22
     - The README and release notes named tags v1.0 and v1.1, which the
       repository does not hold, so a reader could not find the release
       commits by those names.
     - minor
     - The documents name the release commits (0e5e750, ccdb502).
     - reading the README and release notes
     - fixed at 99fa8f6
   * - B23
     - The shell was compared with release 1.0 by hand on seed 1 only, and
       ``make release`` compared only A with B of one commit, so a PLL
       output or lane delay that moved on another seed, or alike in both
       variants, would have passed a release. I/O arcs in routing tiles
       (link lane 3's delay and edge clock, two RXC inputs) were never
       compared at all.
     - moderate
     - A record of release 1.0's board-facing shell
       (``constraints/shell_release_1.0.txt``), written by
       ``check_shell.py --write-record`` from 0e5e750 seed 1, whose rebuilt
       bitstreams match release 1.0's digests. ``make release`` compares
       every routed image of both variants and four seeds with it and
       fails on a difference or a missing image, record or section. The
       check reads I/O arcs from every tile.
     - ``make shell-cases`` in CI (a lane delay in the netlist and in the
       configuration, a lane arc, a PLL phase, divider and site, RGMII
       registers outside their IOLOGIC, missing image, record or section,
       a hand edit); the run record Shell record of release 1.0 (eight
       images of bb7461e match, three faults planted in full-size images
       caught)
     - shell cases pass at 33900b0; the release run is open
   * - B24
     - ``make ci`` took 22 min 9 s at ded3a1e against the 20 aimed at.
       Every testbench build spent 454 to 488 s of CPU compiling one
       82,806-line block of Verilator's output at ``-O2``, and the planted
       faults rebuilt the testbench twice only after everything else had
       finished; on a loaded machine one fault hit its 1,200 s time-out.
     - minor
     - That block is compiled at ``-Og`` (tests run as fast within noise),
       tests start longest first, a planted fault's check stops at its
       first failing test and is killed whole on a time-out, and one
       ``make -k -j12`` runs every stage side by side after the reference
       model (Verification, CI).
     - ``.ci/run`` on a fresh clone with an empty HOME
     - 18 min 39 s at 0de5ef2 on a shared machine (load 11 to 71), every
       check passing
   * - B25
     - No random send of ``many_small_sends``, ``random_stalls`` or
       ``drifting_clocks`` set descriptor bit 17, so UDP sends never ran
       under stalls, drifting clocks or many short sends.
     - minor
     - A third of those tests' random sends are UDP sends, tunneled now and
       then in B, and each test fails if its draw holds none.
     - those three tests in A and B; a self-test copy with no UDP drawn
       fails
     - passed at 8587c37 (short sets of both variants)
   * - B26
     - The ingest unit test never set descriptor bit 17, so a 41-byte UDP
       template or a UDP header one byte past the template could have been
       accepted with ingest's own check faulted the same way.
     - minor
     - A UDP phase covers every UDP rule on both sides of its boundary,
       tunneled UDP in A and B and a disabled queue, and checks the send
       record's UDP bit.
     - ingest unit test; three UDP faults in its own fault list, all caught
     - passed at 8587c37
   * - B27
     - ``rx_full_all_ports`` checked the 193-word buffer rule only to within
       eight words, so a room compare that needs 194 free words passed.
     - minor
     - A probe counts the words the core takes from each buffer, each port
       is filled to exactly 193 or 192 free words, and each frame is
       judged at its end with a 200 ns window around its start.
     - ``rx_full_all_ports``; the room compare planted off by one each way
       (194 and 192 words, by hand, not committed) fails it
     - passed at 8587c37 (short sets of both variants)
   * - B28
     - In ``make release`` at ccdb502 B seed 3 met ``link_tx_clk`` with 3.4%
       margin (155.1 MHz): the sender compared its word count with the
       packet length and fed the result through the state multiplexer into
       the count, eight logic cells in one cycle. Out of context the link
       reached the 200 MHz aim on one figure of eight (``link_rx_clk`` 194.9
       to 200.6, ``link_tx_clk`` 174.3 to 199.8 MHz).
     - moderate
     - The sender's count end, the replay store's take and last-word
       decisions, the offer, the framer's header, idle-run and CRC
       decisions, the eye search's tests and the training tracker's word
       check come from registers set a cycle ahead, each with a simulation
       check seen to fail once on a fault planted by hand, and the receive
       skid buffer has a third entry. Protocol and shell unchanged (Host
       link).
     - ``tb/unit/link/timing.sh`` on seeds 1 to 4 (201.3 to 211.8 and 211.0
       to 225.6 MHz); eight full-device runs at 954e2c3 (least margin
       11.9%, link clocks 12.9% or more); link unit tests and their five
       planted protocol faults; run record Link margin
     - short sets of both variants passed at 954e2c3; the release run is
       open
   * - B29
     - The register block's counters (their pending counts and scan) lay
       outside every placement region, so they landed differently in A and
       B. With them in a region the strict legaliser never finished: 56 LUT
       and flip-flop pairs that nextpnr packs into one slice had the LUT in
       the top region (Yosys named it after a port's net) and the flip-flop
       in the link region, and no site met both.
     - serious
     - A LUT that feeds a held flip-flop takes the flip-flop's region, the
       register block's carry chains and LUT RAM are held whole, and the
       pre-place script stops on a pair split between regions (Floorplan).
       The shell check covers every register-block cell.
     - shell cases ``region`` and ``loose``; place and route on seeds 1 to 4
       of both variants at 031d5c5, every clock met
     - legalised and met on all eight runs; the shell check's region part
       failed on 26 to 46 register-block cells a run placed outside the
       region after legalisation (row B30)
   * - T1
     - Transmit stamps paired by order outlive a loss of lock: a stamped
       Sync queued behind five full frames leaves after the flush, and its
       stamp pairs with the next stamped send after link-up.
     - serious
     - Each stamp request carries queue, cookie and a link epoch bit from
       ingest through the gather into the transmit FIFO's frame entry and
       back with the stamp. Stamps of an old epoch are dropped, and the
       core stays not ready until no old stamp is outstanding (Interface,
       Transmit stamps).
     - ``stamp_lock_loss`` (stamped sends behind full sends on four ports,
       lock lost at random points and again inside the flush); gather unit
       phases epoch and flush
     - passed at 7f5ca4e in A and B (seed 1)
   * - T2
     - No frame without IPv4 and TCP or UDP could be sent: an 802.1AS
       Pdelay_Req sent as a UDP send has its correctionField overwritten.
     - serious
     - Plain frame send, descriptor bit 18: template and payload leave
       unchanged (Interface, Plain frames).
     - ``stamp_plain`` (stamped Sync, Pdelay_Req, PTP over UDP, ARP and IPv6
       on every port, byte for byte, every validity rule); ingest, builder
       and gather unit phases; reference model cases
     - passed at 7f5ca4e in A and B (seed 1)
   * - T3
     - The receive stamp's bound had no budget: the capture falls anywhere
       in an 8 ns period and the mark's route was not bounded.
     - serious
     - The mean synchronizer delay and the fixed delays are subtracted (32
       ns), each port's mark flip-flops are held beside its receive pins,
       the mark's route is bounded at 1.5 ns in the crossing list, and the
       bound is derived as -6.6 to +6.1 ns with the insertion difference
       assumed (Specification, Time stamps).
     - stamp unit test; crossing cases ``mark_tight`` and ``mark_loose``;
       the crossing check on the eight routed images; ``stamp_mark_delay``
     - open: ``stamp_mark_delay`` failed at 7f5ca4e and e213606 for want of
       its simulation hook, and passes with the hook of 1687d26; the crossing
       check has not yet reported on a routed image of the stamped tree
   * - T4
     - The transmit stamp FIFO could overflow while the card-to-host link
       waits out a replay.
     - serious
     - A 64-entry stamp FIFO per port, and the gather commits a stamped
       frame only while it has room, with an overflow assertion; the depth
       is derived (Specification, Time stamps).
     - ``stamp_backpressure`` (stamped 60-byte sends on four ports with
       acknowledgements withheld for 50 us, 480 stamps); gather unit phase
       stamp room
     - passed at 7f5ca4e in A and B (seed 1)
   * - T5
     - A frame could carry another frame's receive stamp after a fragment
       just ahead of it, and a capture in flight across a stop of RXC could
       be delivered after it.
     - serious
     - 2-bit mark numbers returned with each stamp, a stamp kept only on a
       match, and the eth_tx_clk side reset with the port's RXC abort.
     - stamp unit test (fragments, bursts of four marks, an abort at every
       point); ``stamp_fragments``
     - passed at 7f5ca4e in A and B (seed 1); a port held down during the
       handshake is not tested at the top level
   * - T6
     - RX_LATENCY had the wrong sign, so offset and path delay came out
       250 ns wrong with a 250 ns PHY.
     - serious
     - Wire time is pin time minus RX_LATENCY on receive and plus
       TX_LATENCY on transmit, with borrow and carry across the second.
     - ``stamp_traffic`` and ``stamp_rollover`` with PHY models at 250 and
       150 ns; stamp and Ethernet unit tests across the second
     - passed at 7f5ca4e in A and B (seed 1)
   * - T7
     - The card-to-host worst case lies between 60 and 1,514 bytes, and the
       three-word record and transmit stamps were not counted.
     - serious
     - The record is three words only with TIME_CONTROL bit 0 set, and the
       worst case is derived over every length with stamps (97.1% at 1,269
       bytes, Specification, Budgets).
     - ``rate_stamp_peak`` with every send stamped; the rate set with stamps
       on
     - passed at d88330d in A and B (seed 1), after the budget was derived
       again with the idle words and spaced control packets (97.2% at 61
       bytes, row B33); at e213606 five small-frame receive runs with stamps
       on lost frames
   * - T8
     - The clock's update path at 125 MHz: a step on top of the increment
       with the wrap both ways, and an 80-bit time fanned out to four
       ports.
     - moderate
     - The wrap decided a cycle ahead from a zone flag, step sums
       precomputed, and the time registered near each port.
     - clock unit test; the clock out of context (169.9 and 171.1 MHz on
       seeds 1 and 2 against 167); the eight full-device runs
     - open: at e213606 every finished run missed ``core_clk`` and
       ``eth_tx_clk``, the worst paths the stamp FIFO's read and the receive
       stamp's correction, since split; at 60e2edd the time copies' and the
       clock's placement limit ``eth_tx_clk`` (run record Stamp timing); at
       5781f38 A seed 1 meets every clock, A seed 2 misses ``eth_tx_clk``
       and B seeds 1 and 2 did not legalise within 31 minutes
   * - T9
     - The set and step cycle had no test oracle.
     - moderate
     - Interface names the landing cycle and allows either value for a
       stamp within 16 ns of it.
     - clock unit test (every cycle); ``stamp_registers`` and
       ``stamp_rollover`` with landing windows
     - passed at 7f5ca4e in A and B (seed 1)
   * - B30
     - Constrained shell cells were placed outside their regions: on seeds 1
       to 4 of both variants at 031d5c5, 35 to 51 held LUTs and flip-flops
       a run (register block, link and ports) lay one to eight tiles out,
       so the shell differed between A and B. nextpnr's annealing
       refinement moves a cell only into its own region but sends the cell
       it displaces to the mover's old site without testing that cell's
       region.
     - serious
     - A pre-route hook (``flow/keep_regions.py``) moves each held cell that
       lies outside its region to the nearest free legal site inside it
       (Floorplan).
     - shell cases ``strayed`` and ``kept``; the shell check on seeds 1 to 4
       of both variants at 3d84f72 (no held cell outside, every clock met)
     - passed at 3d84f72; the release run is open
   * - B31
     - The register path's unit testbench connected ingest and the transmit
       arbiter by name and lacked their new stamp ports, and Icarus refused
       the arbiter's state assignment from a conditional of two enumeration
       constants. The unit test and its four-state run did not build from
       8a839f0 until the CI run of d0e84dc found it.
     - moderate
     - The testbench declares the epoch and the stamp sources, and the
       arbiter's state takes its third-word step in an if.
     - register unit test (``make unit-tests``), variants A and B, the
       counter pipeline and the four-state run
     - passed on the integration tree before CI
   * - B32
     - With random initial values the transmit stamp's sum check and the
       stamp FIFO's overflow check fired at 0.43 us on the power-up value of
       a valid flag, before the port's first reset, and stopped every test
       of the random-initial-value set.
     - moderate
     - Both checks start at the port's first reset, and the receive stamp's
       sum check at its first capture. The RTL is unchanged.
     - ``make tb-random-init`` (short set of B with random initial values)
     - passed on the integration tree before CI (seed 581828280, 65 of 65)
   * - B33
     - The card-to-host budget left out the idle word that the sender puts
       after every packet and counted one card control packet per host data
       packet, while the card sent one after nearly every one of its own
       data packets (1.5 per host data packet). With 60-byte frames,
       three-word records and one-segment sends at line rate, the link
       carried 0.9% idle beyond those words, the receive buffers filled and
       every port dropped 66 of 5,800 frames.
     - serious
     - While data packets wait, the card sends a wanted control packet
       after every fourth data packet (``CONTROL_SPACING``). The budget
       counts the idle words, the spaced control packets and the replay
       store's cycles (97.2% at 61 bytes, Specification, Card-to-host link).
     - ``rate_receive_small``, ``rate_udp_receive_small``,
       ``rate_tunnel_receive_small`` and ``rate_stamp_peak`` (61 bytes,
       every send stamped), in the rate set with stamps on and off
     - passed at d88330d in A and B (seed 1): ``make rates`` 18 of 18 and
       ``make rates-stamps`` 16 of 16, none dropped; no place and route run
       since
   * - B34
     - The CI run of 15ab34a failed after 1,405 s: planted faults 1, 2, 8
       and 9 ran into their 1,200 s limit. Each runs the short set in a copy
       of its own, and every testbench build waited for one 112,000-line
       file of Verilator's output compiled at ``-Og`` (4 min 20 s idle, about
       18 minutes under CI's load), while eleven rows ran 15 tests each
       beside the three short sets.
     - minor
     - The test program file is compiled at ``-O0`` (50 s idle, the tests
       0 to 15% slower). Rows 1 and 2 run ``send_a_short`` and
       ``send_b_short``, and rows 8 and 9 three stamp tests of the short
       set, and every row's check runs four tests at a time (Verification,
       Planted faults).
     - ``.ci/run`` on a fresh clone with an empty HOME
     - passed at a9bf9d8 (fresh clone, empty HOME, 42 min 46 s at a
       lowered priority beside eight place-and-route runs, load 14 to 80;
       no idle-machine figure)
   * - B35
     - The crossing check failed on the routed A image of 5781f38 with 401
       findings, so the receive mark's 1.5 ns bound was checked on no image.
       The check took the ``DIB`` pins of a block RAM in the 36-bit mode for
       ``CLKB`` inputs and its ``DOA`` pins for ``CLKA`` outputs, which made
       the stamp FIFOs' writes look unsynchronized (378 findings). The
       clock's and stamp handshakes had no reconvergence rows (22), and
       ``clock.answer_crossing`` was listed at 110 bits where synthesis keeps
       106.
     - moderate
     - The check reads a ``DP16KD`` of data width 36 as nextpnr packs a
       ``PDPW16KD``, with every ``DI`` pin on ``CLKA`` and every ``DO`` pin
       on ``CLKB``. The mark is listed as a Gray pair under 1.5 ns, and the
       new meetings and the answer's width are listed (Clock crossing
       check, Time stamps). The RTL is unchanged.
     - crossing cases ``stamps``, ``stamps-unlisted`` and ``mark-over``;
       the check on A seeds 1 and 2 of 5781f38 (233 crossings, mark 0.92 to
       1.16 ns)
     - passed on A seeds 1 and 2 of 5781f38; open in B, whose only routed
       images (a floorplan trial) pass on seed 2 and fail on seed 1 with
       port 1's mark at 1.62 ns
   * - B36
     - Two paths of the stamped tree missed their clocks. The receive MAC
       formed its delimiter flag on the falling edge of RXC from the IDDR
       outputs through three LUT levels in 4 ns (up to 4.90 ns on the
       stamped tree's runs, ``rgmii_rxc[3]`` at 107.2 MHz on B seed 1 of
       d0e84dc). The hardware clock summed a step in its landing cycle and
       fed the sign into the seconds' enable, 163.5 and 166.1 MHz out of
       context on seeds 2 and 4 of 15ab34a against 167 MHz.
     - serious
     - The falling edge copies the IDDR outputs, ``abort`` and two
       delimiter decisions that the rising edge makes a cycle ahead, with
       no gate between, and the core decodes the copies after
       ``state_sync`` (Receive path, Loss of RXC). The clock forms a step's
       sums in the cycle before it lands and lands from registers, four to
       seven cycles after taking it, within Interface's rule
       (Specification, Time stamps).
     - receive unit tests with a check of the copies against the former
       flag; ``tb/unit/rxmac/timing.sh`` (at most one LUT level before a
       falling-edge register); clock unit test with steps across wraps;
       ``tb/unit/clock/timing.sh 1 2 3 4``; ``rxc_stop_first_bytes`` in
       the short set
     - passed at 221abb6: short sets of A and B 65 of 65 each, clock
       182.6 to 192.0 MHz on seeds 1 to 4, no LUT before any falling-edge
       register; no full-device run since
   * - B37
     - The transmit MAC compared its 11-bit byte count with the frame's last
       byte (and 59, 3 and 10) in the logic of its state, eight logic cells
       (A seed 2 of 5781f38, ``eth_tx_clk`` 114.4 MHz). A stamp's pop ran
       from the arbiter's output count through both epoch counts and their
       sum into the stamp room flag, 14 to 15 cells (``core_clk``, 9.6 to
       9.8 ns of 10.67).
     - moderate
     - The MAC decides each count end a cycle ahead into ``count_end``.
       ``stamp_return`` counts a pop a cycle late and decides room from a
       registered total and the cycle's commit, so room can only be late.
       The MAC's statistic goes through a register stage in the port ahead
       of its handshake.
     - ``tb_eth_tx`` with flag checks against the compares; gather unit
       test ``stamp room``; the short set; a formal equivalence of the MAC
       with that of 15ab34a (``runs/``)
     - tests and the equivalence passed at 56ed2d1; A seeds 1 and 2 did
       not legalise, so no routed figure
   * - B38
     - nextpnr's strict legaliser stalled on about half the runs of the
       stamped tree, in both variants, with no message, so ``make release``
       would have waited for ever. Its search has no way out for a cell with
       no legal site, and the core's free logic filled tiles of the top and
       link regions and of the clock's box, where the shell's flip-flops on
       many clock and set/reset pairs each need tiles of their own.
     - serious
     - The core's logic is held below the top region, the marks are fixed
       beside their pins, carry chains and LUT RAM follow the flip-flops
       they feed, the clock's box moved into the top region and each
       transmit MAC has a box (Floorplan, Legaliser stalls). ``flow/pnr.sh``
       fails a run whose legaliser logs nothing for 40 minutes.
     - eleven floorplan trials (``runs/2026-12-23-legaliser.md``); pnr cases
       ``legaliser-stops`` and ``nextpnr-fails``
     - seven of eight runs of the 5781f38 netlists legalised with the core
       held, four of eight of the merged tree (9e36b3b); with the control-set
       step (row B40) all eight of the release run of fb9d997
   * - B39
     - The CI run of e07e68a failed after 1,407 s: planted faults 2 and 10
       ran into their 1,200 s limit and rows 1, 8, 9 and 11 were caught
       only at 1,062 to 1,199 s. Six rows built the whole testbench, each
       beside the three short sets' builds, and even the receive rows' unit
       check ran four to seven times slower than on an idle machine.
     - minor
     - Rows whose fault lies in a unit with its own testbench run that
       testbench: rows 2 and 9 the gather's, rows 8, 10 and 11 the clock's.
       The clock's unit test checks that an increment or latency is in
       force when its answer is sent, which row 10's late write breaks
       (Verification, Planted faults). Row 1 keeps ``tb-send``.
     - rows 2 and 8 to 11 run by hand in a copy of the tree; ``.ci/run`` on
       a fresh clone with an empty HOME
     - rows caught in 15 to 84 s on an idle machine; CI passed at 8f8c775
       (22 min 33 s beside two syntheses, rows caught in 22 to 185 s)
   * - B40
     - The strict legaliser still stalled on four of eight runs of the
       merged tree with the core held. Yosys had made a synchronous reset of
       every condition that forces a register to a constant, and nextpnr
       gives a logic tile's eight flip-flops one set/reset net, so the
       register block's per-queue flags and pending counts and the ports'
       small controls took a tile each for two to seven flip-flops: 195
       clock and set/reset pairs in the link region, 170 of them of eight or
       fewer.
     - serious
     - Synthesis stops before flip-flop mapping; a synchronous reset shared
       by fewer than eight flip-flops of one clock becomes a gate in front
       of D (``flow/control_sets.py``, Floorplan, Control sets), 1,411
       flip-flops in A and 1,423 in B for about 700 LUT4 more. The shell
       check holds a flip-flop fed through DI by a held carry chain or LUT
       RAM to that cluster's region, as the floorplan does.
     - eight-seed trial on the synthesis of 8f8c775; crossing, shell and
       release 1.0 record checks on its images
     - seven of eight trial runs met every clock with hold bounded (A seed
       3 stalled); in the release run of fb9d997 all eight legalised and
       met every clock, with crossings, shell and the release 1.0 record
       passing on every image
   * - B41
     - On the trial's images ``core_clk`` reached 97.1 to 103.6 MHz, under
       the 5% margin on B seeds 1 and 3. The worst path ran from the tx
       arbiter's output count through the stamp return's notice ready into
       the gather's finish decision and on into its state and completion
       enables, nine LUT levels (10.3 ns on B seed 1).
     - moderate
     - A stamped job that sends nothing finishes once its notice has gone
       rather than in the cycle it is taken, which costs a cycle only after
       such a frame.
     - gather unit test (A and B); the short sets; the next full-device run
     - gather unit test and CI passed at d6870dc; in the release run of
       fb9d997 ``core_clk`` reached 99.98 to 109.81 MHz on eight seeds, its
       worst path now the forwarder's read pointer into the arbiter's pick
   * - B42
     - The receive flags (aligned, peer ready, peer control seen) were
       cleared only by a synchronous reset on ``link_rx_clk``. With the
       host's forwarded clock stopped for 5 to 40 us and the host retraining
       meanwhile, the card's training blocks went on showing aligned and
       ready, the host finished training on them, and the card came up with
       no receive clock. When the clock returned the host no longer trained,
       so the card never aligned and the link stayed dead. A core reset with
       the host's clock stopped, or random power-up values, did the same.
     - serious
     - The transmitter reads the three flags only while ``rx_held``, the
       receive reset synchronized to ``link_tx_clk``, is clear (Host link,
       Training). The crossing from ``link_rx_clk`` is quasi-static only
       while that clock runs.
     - tests ``link_clock_stop_retrain`` and ``link_clock_idle_power_up``
       (short and full sets, and the ``power_up`` set with random initial
       values)
     - both fail at ffbbf6c; both pass at 5320646 in the short set, the
       full sets of the release run and its ``power_up`` set
   * - B43
     - A host that restarted training with every lane one to three bits
       later than before put the card's framer into recovery with its first
       word. Training has no run of 75 idle words, so the framer never left
       recovery and counted no more errors, and the shifted words never
       followed the training sequence. The card never dropped lock.
     - serious
     - An aligned receiver drops lock after 14,336 to 16,384 words with
       neither a good packet nor a run of 75 training words (Interface,
       Framing recovery), counted as eight ticks of 2,048 words so that no
       new set/reset net enters the link region.
     - test ``link_retrain_bit_phase`` (one bit in the short set, one to
       three in the full set)
     - fails at ffbbf6c; passes at 5320646 in the short set and the full
       sets of the release run
   * - B44
     - Ingest kept a send's last byte in 16 bits and its packet count in 8.
       An invalid send of 65,537 to 131,071 bytes expected too few payload
       packets, and the rest arrived with no open send and were counted in
       DROPPED_PACKETS (256 too many for 65,537 bytes).
     - moderate
     - The last byte has 17 bits and the packet count 9. Only the end of a
       send's packets reads the extra bit, because a valid send is at most
       65,536 bytes.
     - test ``invalid_send_over_64k``
     - fails at ffbbf6c; passes at 5320646 in the short set and the full
       sets of the release run
   * - B45
     - ``cdc_pulse`` flipped its toggle on the source pulse from the first
       source edge, before the link domains' resets had cleared
       ``crc_error`` and ``replay_event``. From random power-up values
       LINK_CRC_ERRORS or LINK_REPLAYS read 1 or 2 after link-up. The
       receiver's section reset, itself a register, let the framer run its
       first cycle on power-up state.
     - minor
     - ``cdc_pulse`` ignores the pulse while its source is in reset, and the
       section reset powers up set. These are the only two ``cdc_pulse``
       users.
     - test ``link_counters_power_up`` (short set, and the ``power_up`` set
       on eight init seeds)
     - fails at ffbbf6c on six init seeds of eight; passes at 5320646 on
       all eight in the release run's ``power_up`` set
