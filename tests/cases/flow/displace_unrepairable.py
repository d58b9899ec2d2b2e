# Flow self-test input: push the hard blocks out of their regions, then give
# each a region box without a bel of its type (the corner tile at X0/Y0), so
# that the project's pre-route region repair finds no bel it can take or free
# and must stop the run
import os

_root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
_displace = os.path.join(_root, "tests", "cases", "flow", "displace_hard.py")
exec(compile(open(_displace).read(), _displace, "exec"))
for _name in list(REGION_OF):
    REGION_OF[_name] = (REGION_OF[_name][0], (0, 0), (0, 0))
_repair = os.path.join(_root, "constraints", "region_repair.py")
exec(compile(open(_repair).read(), _repair, "exec"))
