# Reply to a write of the port's address registers, fixed

The bridge sends the descriptor and header of a register reply before it
runs the request's operations. In release 1.1.1 (52f46cd) the framer read
`local_mac`, `local_ip` and `local_port` of the port live while it wrote the
header words, and summed the IP header checksum from `local_ip` in its first
header steps. A write of the port's own address registers therefore landed
while its reply was framed (review row B27). The reply to an `IP_ADDRESS`
write left from the new address under the checksum of the old one, so the
host dropped it, and an ARP reply framed across a `MAC_LOW` write could carry
the old MAC address in the Ethernet header and the new one as ARP sender.

In 679525f the framer has three registers, `source_mac`, `source_ip` and
`source_port`, which it loads from the port's address registers in the IDLE
cycle that starts a frame (`source_port` for a register reply only). Every
header word that carries the port's own address, for ARP and for IPv4 and
UDP, and both checksum steps that add the source IP are taken from these
registers, so a frame carries the addresses that the port held at its start.
No file under `rtl/` changed in this run. The tests and documents were
changed, and the cases were run against 679525f and against a detached
checkout of 52f46cd.

## Cases

- `reply-address-write` (top level, `make test-top`, CI list). The expected
  failure of the IP header checksum check was removed, so the case is now
  listed to pass. Each of the three replies gained the check `source MAC, IP
  and UDP port all old`. `reply-address-same` also gains these checks.
- `reply_address_write` (net unit bench, `make test-net`). On the main port,
  16 register requests each write `IP_ADDRESS`, `UDP_PORT` and `MAC_LOW`. The
  bench does the write itself through the bus, timed so that it lands 0 to 15
  `clk_sys` cycles after the framer starts the reply. Then 16 ARP requests
  are sent with a `MAC_LOW` write swept across the ARP reply in the same way,
  and 16 more with an `IP_ADDRESS` write. Every reply must leave once with a
  good FCS and a valid IP header checksum. Its source addresses (for ARP, the
  Ethernet source and the sender MAC and IP) must all be those held before
  the write.

On 52f46cd (top level, `reply-address-write`, 22 passed, 4 failed):

```
FAIL  IP address write reply IP header checksum valid: source MAC unchanged 02:4E:56:58:00:00, IP new 192.168.10.20, port unchanged 50000, IP header checksum 0xA559 invalid, checksum of the old source IP
FAIL  IP address write reply accepted by the host model: dropped by the host-link model as drop-header, ...
FAIL  IP address write reply source MAC, IP and UDP port all old: source MAC unchanged 02:4E:56:58:00:00, IP new 192.168.10.20, port unchanged 50000, IP header checksum 0xA559 invalid, checksum of the old source IP
FAIL  UDP port write reply source MAC, IP and UDP port all old: source MAC unchanged 02:4E:56:58:00:00, IP unchanged 192.168.10.20, port new 50010, IP header checksum 0xA54F valid, checksum of the sent header
```

On 52f46cd (unit bench, `reply_address_write`, 13 passed, 6 failed):

```
note  write landed +3 clk_sys cycles from the frame start: source MAC unchanged, IP new, port unchanged, IP header checksum 0xA4EC invalid
FAIL  IP_ADDRESS write: IP header checksum valid at every landing point
FAIL  IP_ADDRESS write: source MAC, IP and UDP port all old at every landing point
FAIL  UDP_PORT write: source MAC, IP and UDP port all old at every landing point
FAIL  MAC_LOW write: source MAC, IP and UDP port all old at every landing point
note  write landed +5 clk_sys cycles from the frame start: source MAC old, sender MAC new, sender IP unchanged
FAIL  ARP reply across the MAC_LOW write: source and sender MAC and sender IP all old at every landing point
FAIL  ARP reply across the IP_ADDRESS write: source and sender MAC and sender IP all old at every landing point
```

On 679525f, `reply-address-write` and `reply-address-same` each passed with
26 passed and 0 failed, run alone through `tests/top/run_cases.py --only`
(240 s and 235 s wall time, 45 s of processor). `make test-net` passed
(`15 passed, 0 failed`, with `net: case reply_address_write ok (19 passed, 0
failed)` and the planted flush fault caught). `make test-net-regs` and `make
test-net-tx-mac` passed (3 and 4 checks, each planted fault caught).
`make docs-check` passed.

## Replies of reply-address-write

| Write | Release 1.1.1 (52f46cd) | 679525f |
|---|---|---|
| `IP_ADDRESS` | IP new 192.168.10.20, MAC and port unchanged, checksum 0xA559 invalid (that of the old IP), dropped by the host | IP old 192.168.10.10, MAC and port unchanged, checksum 0xA559 valid, taken |
| `UDP_PORT` | port new 50010, IP 192.168.10.20 and MAC unchanged, checksum 0xA54F valid, taken | port old 50000, checksum 0xA54F valid, taken |
| `MAC_LOW` | MAC old 02:4E:56:58:00:00, IP and port unchanged, checksum 0xA54F valid, taken | MAC old 02:4E:56:58:00:00, checksum 0xA54F valid, taken |

In the unit sweep on 52f46cd, the replies had the new IP address for writes
that landed 0 to 8 cycles after the start. The checksum was invalid from
+3 on. The new UDP port appeared up to +10 and the new MAC address up to +4.
ARP replies had the new sender IP up to +9. They had a new MAC address in
both places up to +4, and the old MAC in the Ethernet header with the new
sender MAC from +5 to +8. On 679525f every one of the 80 frames carried the
old set.

## Not checked

- Only the main port was written. A reply that starts after the write lands
  is not a case. This happens when the port is still sending an earlier
  reply or an ARP reply. The interface document says such a reply leaves
  from the new addresses. A single request that writes several address
  registers is also not a case.
- The full `make test-top`, the forked cases and the release list were not
  run. Only the two address cases were run.
- No out-of-context timing or LUT and FF figures were taken, since this run
  changed no RTL. The copy adds 96 flip-flops to the framer on reading of the
  RTL, but this was not measured.
