# Bitstream of the routed design

`make bitstream` was run in the clean clone of commit `b7cc0b4` that made the
place and route of `runs/2026-12-21-timing-clk-sys.md`. The target follows the
timing judge, which had passed on that run (committed seed 1 and seed 4 meet
every clock), and packs the routed configuration of seed 1.

```
ecppack --compress build/flow/pnr/seed1/routed.config build/flow/exciter.bit
bitstream: build/flow/exciter.bit from seed 1
```

| Item | Value |
| --- | --- |
| Commit | `b7cc0b4` |
| Seed | 1 |
| Bitstream | 1,274,733 bytes, compressed, SHA-256 prefix 0a1c11071d2e29fe |

The bitstream is not committed. The later commits change the RTL of the
register crossing names (`c6eea26`) and of the reply framer (`d407893`), so
the bitstream of the current head needs a new place and route, which was not
run. The crossing check of the `b7cc0b4` run reported the 81 held-data
registers of the `clk_bb` register crossing as unlisted, because of their
names. `c6eea26` renames them with the `xfer_hold` prefix that the check
accepts, and the check has not been rerun on a routed result since.
