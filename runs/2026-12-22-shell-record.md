# Shell record of release 1.0

Until now `make release` compared the shell of A with that of B of one
commit, and the images of version 1.1 were compared with release 1.0's by
hand, on seed 1 only. A PLL output or a lane delay that moved on another
seed, or in both variants alike, would have passed a release. We now keep
release 1.0's board-facing shell as a generated record,
`constraints/shell_release_1.0.txt`, and `make release` compares all eight
routed images with it (I/O timing, Record of release 1.0).

## Release 1.0 built again

A clone of the repository at 0e5e750 ran its own `make pnr-A pnr-B SEED=1`,
both variants side by side (about 11 minutes). Both met every clock, with
`core_clk` at 105.42 MHz (A) and 108.65 MHz (B), and the bitstreams have
the SHA-256 that the run record Release 1.0 gives:

```
257f213066b1cb74fe7244d3def2c192425b4442d3a643dc4770820be44307bd  pnr-A-seed1/antwren_A.bit
5c3651917a40453d11302f25773c64f921b72dc2032e607e1f2b835eb09a3d84  pnr-B-seed1/antwren_B.bit
```

`check_shell.py --write-record` on the two images found no difference
between them and no pin outside its IOLOGIC, and wrote 2,919 entries. The
command in the record's header, run as given with `CLONE` set to the clone,
writes the same file byte for byte.

| Kind | Lines | Keys |
|---|---|---|
| device | 1 | 1 |
| tile | 1,278 | 172 tiles |
| site | 1,391 | 141 sites (70 PIO, 17 IOLOGIC, 44 SIOLOGIC, 3 ECLKSYNCB, 3 edge clock buffers, 2 CLKDIVF, 2 PLLs) |
| pin | 70 | 70 |
| register | 61 | 61 |
| delay | 28 | 28 (8 link lanes at 64 taps, 20 RGMII inputs at 39) |
| clock | 90 | 71 sites |

Reading the configurations showed one gap in the comparison of two images.
Link lane 3's delay and edge clock arcs (`N2_JDIC N2_INDDC_IOLOGIC`,
`N2_ECLKC BNK_ECLK1`) sit in the routing tile `MIB_R22C0:MIB_CIB_LR`, not in
a PIC tile, and two RXC pins' clock inputs in `MIB_R0C67:TMID_0`. The check
read only PIO, PIC, BANKREF, ECLK, PLL, DQS and DDRDLL tiles, so these arcs
were never compared. It now takes the I/O arcs of every tile, and the A and
B comparison reads 172 tile sections where it read 170. With such an arc
added to one image of the small test design, the check of bb7461e still
passed (`shell: PASS`, exit 0), and the present one fails (case
`lane-arc`).

## Current images against the record

The branch at bb7461e (main, before these commits) built both variants
with `make pnr-A pnr-B SEED=1`, and seeds 2 to 4 were placed from the same
synthesized netlists with `flow/pnr.sh` through `scripts/cached.py`, as
`make seeds` does. Every image is alike with the record:

| Variant, seed | core_clk (MHz) | Every clock met | Record |
|---|---|---|---|
| A, 1 | 104.18 | yes | alike, 2,919 entries |
| A, 2 | 104.76 | yes | alike, 2,919 entries |
| A, 3 | 105.12 | yes | alike, 2,919 entries |
| A, 4 | 105.10 | yes | alike, 2,919 entries |
| B, 1 | 107.20 | yes | alike, 2,919 entries |
| B, 2 | 108.39 | yes | alike, 2,919 entries |
| B, 3 | 106.85 | yes | alike, 2,919 entries |
| B, 4 | 108.33 | yes | alike, 2,919 entries |

`scripts/release_check.sh shell`, the step that `make release` runs, took
1 minute 14 seconds with the shell cases and the A and B comparison:

```
shell: PASS
record: constraints/shell_release_1.0.txt, device 1, tile 1278 over 172 keys, site 1391 over 141 keys, pin 70, register 61, delay 28, clock 90 over 71 keys
/work/wt/shell/build/pnr-A-seed1: alike, 2919 entries
...
/work/wt/shell/build/pnr-B-seed4: alike, 2919 entries
record: 8 images, 0 differ, 0 missing or unreadable
shell record: PASS
```

The eight placements differ from one another and from release 1.0's two
(the ten `placement.csv` files have ten different digests), and the core
has grown by UDP segmentation since, yet no entry of the record moved.
Run before seeds 2 to 4 existed, the same step exited 2:

```
FAIL /work/wt/shell/build/pnr-A-seed2: cannot read routed netlist /work/wt/shell/build/pnr-A-seed2/routed.json: No such file or directory
record: 8 images, 0 differ, 6 missing or unreadable
shell record: FAIL
```

## Planted faults

Three copies of release 1.0's A seed-1 image were edited and compared with
the record. All three fail (exit 1):

| Fault | Message |
|---|---|
| the first link lane delay word of the configuration a tap longer | `tile MIB_R13C0:PICL2 differs: the record has word: IOLOGICC.DELAY.DEL_VALUE 1000000, the image has word: IOLOGICC.DELAY.DEL_VALUE 1000001` |
| core PLL's `CLKOS2_CPHASE` (the RGMII TXC phase) one step later | `tile MIB_R95C2:PLL0_LL+MIB_R95C3:BANKREF8 differs: the record has word: CLKOS2_CPHASE 0000110, the image has word: CLKOS2_CPHASE 0000111` |
| `rgmii_txd[5]` driven from the fabric past its ODDRX1F | `register rgmii_txd[5] differs: the record has output X20/Y0/SIOLOGICB IDDRX1_ODDRX1 TXDATA0 TXDATA1, the image has output outside its IOLOGIC` and `image: output rgmii_txd[5] is driven from the fabric` |

The CI cases (`make shell-cases`, Verification, Shell record cases) plant
the same kinds of fault in the small test design, the lane delay once in
the netlist and once in the configuration, the PLL as a phase in the
netlist and as a divider in the configuration: 26 cases, all as expected,
in about 20 seconds.

## Not checked

- The record leaves out the choice of global buffer for each clock and
  the routes into them, though it says which clock pins are fed through
  one. Port 3's RXC (`X69/Y0`) and `clk25` on its way to the core PLL reach
  their buffers through general routing, so a change in those routes'
  delays passes.
- The fabric registers that the floorplan fixes beside each link lane's
  IOLOGIC are placement and are not in the record.
- `make release` itself was not run with these commits; the step ran as
  `scripts/release_check.sh shell` on the images above.
- Every one of the eight runs met its clocks, so no image of a missed run
  was compared. The step reads no timing figure, so it would be.
- A run folder that keeps a routed netlist from an earlier run, after a
  later run of that seed failed before writing its own, is compared as if
  it were current. The same holds for the crossing check.
