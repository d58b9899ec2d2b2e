# Flow self-test input: push the hard blocks out of their regions, then run
# the project's pre-route region repair on that placement
import os

_root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
for _script in (os.path.join(_root, "tests", "cases", "flow", "displace_hard.py"),
                os.path.join(_root, "constraints", "region_repair.py")):
    exec(compile(open(_script).read(), _script, "exec"))
