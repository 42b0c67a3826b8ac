#!/bin/sh
# =============================================================================
# drop_obstructions.sh: routing obstructions removed from a DEF
# =============================================================================

def=$1
if [ ! -s "$def" ]; then
  echo "drop_obstructions.sh: no DEF $def" >&2
  exit 1
fi

# Layer blockages go, placement blockages stay, and the count follows
awk '
  /^BLOCKAGES / { inside = 1; kept = ""; count = 0; dropped = 0; next }
  inside && /^END BLOCKAGES/ {
    printf "BLOCKAGES %d ;\n%s", count, kept
    inside = 0
  }
  inside && /^ *- LAYER / { dropped++; next }
  inside { kept = kept $0 "\n"; if ($0 ~ /^ *- /) count++; next }
  { print }
  END {
    if (dropped == 0) {
      print "drop_obstructions.sh: no routing obstruction found" > "/dev/stderr"
      exit 1
    }
  }
' "$def" > "$def.new" || { rm -f "$def.new"; exit 1; }
mv "$def.new" "$def"
