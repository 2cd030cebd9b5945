# Deliberate test bug: the slow SRAM view's read access 10 ps shorter than the macro's

import re
import sys

path = sys.argv[1]
text = open(path).read()
start = text.index("timing_type : falling_edge")
end = text.index("}", text.index("cell_rise", start))
table = text[start:end]
values = table.index("values")
shortened = table[:values] + re.sub(r"\d+\.\d+", lambda m: "%.4f" % (float(m.group(0)) - 0.010), table[values:])
open(path, "w").write(text[:start] + shortened + text[end:])
print("made the read access 10 ps optimistic in", path)
