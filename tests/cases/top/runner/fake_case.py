#!/usr/bin/env python3
"""Stand-in for a testbench binary in the case runner's self-test.

+spin=S uses S seconds of processor time, +sleep=S waits S seconds without
using it, +fork=N does the work in N forked processes side by side. It then
prints a passing summary line.
"""
import os
import sys
import time

spin = sleep = 0.0
forks = 0
for arg in sys.argv[1:]:
    if arg.startswith("+spin="):
        spin = float(arg[6:])
    elif arg.startswith("+sleep="):
        sleep = float(arg[7:])
    elif arg.startswith("+fork="):
        forks = int(arg[6:])


def work():
    end = time.process_time() + spin
    while time.process_time() < end:
        pass
    time.sleep(sleep)


if forks:
    children = []
    for _ in range(forks):
        pid = os.fork()
        if pid == 0:
            work()
            os._exit(0)
        children.append(pid)
    for pid in children:
        os.waitpid(pid, 0)
else:
    work()
print("1 passed, 0 failed", flush=True)
