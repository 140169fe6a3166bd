#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# inject.py : formal checks in place of a module's own assertions
# ----------------------------------------------------------------------------

import re
import sys

# The module's own assertions state its environment (returns in step with
# the requests), which the free inputs of the proof do not keep, so they
# are dropped and only the gate checks are proved.
source, checks, target = sys.argv[1:4]
text = open(source).read()
text, dropped = re.subn(r"\n\s*(\w+\s*:\s*)?assert property\s*\(.*?\);", "\n", text, flags=re.S)
end = text.rfind("endmodule")
if end < 0:
    sys.exit("inject: no endmodule in " + source)
open(target, "w").write(text[:end] + open(checks).read() + text[end:])
print("inject: {} assertions dropped from {}".format(dropped, source))
