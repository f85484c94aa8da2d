# Build identity check

BUILD_ID is now computed by `flow/build_id.py` over the inputs of the image and the variant's parameters, passed to `qru_top` by `flow/synth.sh` together with RELEASE, written beside the netlist as `build_id.txt` and packed by `flow/pnr.sh` as the bitstream's USERCODE. The release compares the USERCODE of every bitstream with the BUILD_ID that the gate-level smoke tests read over SPI.

Before this change no bitstream carried an identity, and a hash of the files alone would have been the same for both variants of a commit. The variant's parameters now enter the hash.

| | Before | After |
|---|---|---|
| USERCODE of B seed 1 | 0x00000000 (the routed configuration packed again without `--usercode`) | 0xc32eb4dc |
| BUILD_ID and RELEASE over SPI | 0 (parameter defaults) | the image's values |
| figures of one gate-level run | 10 | 12 |
| release checks | no identity check | USERCODE and BUILD_ID compared |

The first `flow/pnr.sh` passed `--usercode 0x<BUILD_ID>`, which `ecppack` (Project Trellis 1.4-12-ge821bcb) rejects:

```
Error: the argument ('0x12345678') for option '--usercode' is invalid
```

It reads the option as a decimal number only, so the script now converts the value with `$((16#...))`. A routed configuration of B from an earlier run, packed with `--usercode 305419896`, was read back as `0x12345678`, and a stream packed without compression was read the same way.

## Runs

Both variants were synthesized (`make synth VARIANT=A` and `B`), routed on seed 1 (`make pnr VARIANT=A SEED=1`, `make pnr VARIANT=B SEED=1`) and run through the gate-level smoke test (`python3 tb/gate/run.py --variant A --jobs 1`, and `B`), from the work tree between commits 2f0e834 and 2f03072. These commits have the same image inputs, so the BUILD_ID values below hold for each of them. Both `make pnr` runs exited with 0, so their clocks, hold, crossings and regions passed. Both gate-level runs ended with `12 passed, 0 failed`.

| Value | A | B |
|---|---|---|
| `flow/build_id.py` | e9cfd5ac | c32eb4dc |
| `build_id.txt` beside the netlist | e9cfd5ac | c32eb4dc |
| USERCODE of seed 1, `flow/read_usercode.py` | 0xe9cfd5ac | 0xc32eb4dc |
| BUILD_ID over SPI, `nco_switch` and `normal` | 0xe9cfd5ac | 0xc32eb4dc |
| RELEASE over SPI, both cases | 0x0105 | 0x0105 |

```
PASS gate-level normal build identity: BUILD_ID 0xc32eb4dc, RELEASE 0x0105 over SPI (expected 0xc32eb4dc and 0x0105)
A 0xe9cfd5ac in 3 reads and B 0xc32eb4dc in 3 reads, equal within a variant and different between variants
```

Without `+read_identity` the top-level testbench runs as before. `make -C tb/top run ANTENNAS=2 CASES="normal nco_switch"` passed both cases on the RTL.

The manifest of B hashed with `sha256sum` gives c32eb4dc too. It was written with a shell loop over `IMAGE_INPUTS` (`sha256sum` of each path in sorted order, then `ANTENNAS=2` and `RELEASE=16'h0105`).

## The check seen to fail

The routed configuration of B seed 1 was packed again with A's BUILD_ID as USERCODE. The two bitstreams differ in 6 bytes, the USERCODE and its CRC. With this file among B's inputs the comparison fails:

```
B  0xc32eb4dc  build/B/seed1/qru.bit  (USERCODE)
B  0xe9cfd5ac  build/usercode/B-seed1-usercode-A.bit  (USERCODE)
FAIL B has 2 values, 0xc32eb4dc, 0xe9cfd5ac
1 failed, first B has 2 values, 0xc32eb4dc, 0xe9cfd5ac
```

The same bitstream given as both A and B fails with `FAIL A and B share 0xc32eb4dc`. A missing bitstream or a file without a BUILD_ID value fails too. The reader failed on each of these copies of the `0x12345678` bitstream: one with one frame byte flipped (CRC of frame 5427), one with a USERCODE bit flipped (CRC of USERCODE), one cut in half (the stream ends inside a compressed frame), one without its comment header, and one with the USERCODE command removed and the next CRC repaired (`0 ISC_PROGRAM_USERCODE commands, expected one`).

`flow/build_id.py` failed without `git` on the path, in an export without `.git`, with `constr/clocks.lpf` deleted and with an untracked file under `rtl/`. In the export `flow/synth.sh` stopped with exit 1 before Yosys. The BUILD_ID block of `flow/ci.sh`, run alone, failed on a B netlist whose `build_id.txt` held an old value and on two netlists with the same value.

## Cache

| Change in a clone, then `make synth VARIANT=B` | BUILD_ID of B | Synthesis |
|---|---|---|
| none | c32eb4dc | run (57 s) |
| a line added to `doc/verification.rst` and to a run record | c32eb4dc | `cached.py: build/B/synth/stamp is up to date` |
| a comment line added to `constr/clocks.lpf` | 00c4d1ce | run again |

The netlist with the other value has 13,599 LUT4 instead of 13,601, because the ID constants feed the register read multiplexer.

## Not run

The release (`make release`) was not run, so seeds 2 to 4 and the check over all eight bitstreams are untested. Its record was written with `flow/release.sh --record` from a clone that held only this check's results, and showed the new row as failed on the missing files. The whole of `make ci` was not run. Its synthesis and packing of both variants ran (A in 2 min 12 s) and its BUILD_ID block ran alone. The added steps take under 1 s (0.19 s for one `flow/build_id.py`, 1.8 s to read one bitstream in the release). No before-and-after CI time was measured.

The register-map bench (`tb/unit/control/run.sh`) fails its `unlisted` case on both variants, because it does not yet list LOOPBACK. That case is listed in `tests/known_misses.txt`, and the other 24 cases pass.
