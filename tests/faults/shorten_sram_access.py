# Deliberate test bug: the slow SRAM view's read access shortened by 30%

import re
import sys

path = sys.argv[1]
text = open(path).read()
start = text.index("timing_type : falling_edge")
end = text.index("}", text.index("cell_rise", start))
table = text[start:end]
shortened = re.sub(r"\d+\.\d+", lambda m: "%.4f" % (0.7 * float(m.group(0))), table)
open(path, "w").write(text[:start] + shortened + text[end:])
print("shortened the read access in", path)
