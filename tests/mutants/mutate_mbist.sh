#!/bin/sh
# Writes a copy of the BIST controller, renamed ssf_mbist_changed, with one change in the RELEASE state's busy
# flag, as the mutation check draws it (mutants.csv, rtl/ssf_mbist.sv line 106):
#   equivalent  while bist_grant is still high, busy is loaded with 1 instead of keeping its value (the survivor)
#   bad         while bist_grant is still high, busy is loaded with 0 (a change that shows at the outputs)
# Usage: mutate_mbist.sh equivalent|bad RTL_FILE OUT_FILE
set -eu
case "$1" in
  equivalent) value="1'b1" ;;
  bad) value="1'b0" ;;
  *) echo "mutate_mbist.sh: unknown change '$1'" >&2; exit 2 ;;
esac
python3 - "$2" "$3" "$value" <<'PY'
import re, sys
src, out, value = sys.argv[1:]
text = open(src).read()
old = ("        RELEASE: begin\n"
       "          if (!bist_grant) begin\n"
       "            state <= IDLE;\n"
       "            busy <= 1'b0;\n"
       "            done <= 1'b1;\n"
       "          end\n")
if text.count(old) != 1 or text.count("module ssf_mbist\n") != 1:
    sys.exit("mutate_mbist.sh: the RELEASE state of %s is not as expected" % src)
new = old[:-len("          end\n")] + "          end else begin\n            busy <= %s;\n          end\n" % value
text = text.replace(old, new).replace("module ssf_mbist\n", "module ssf_mbist_changed\n")
open(out, "w").write(text)
PY
