# ===========================================================================
# drop_arc.awk : Liberty copy without one timing group of a pin
# ===========================================================================

# awk -v pin=NAME -v type=TIMING_TYPE -f tests/views/drop_arc.awk IN.lib > OUT.lib

function balance(text,   opened) {
  opened = gsub(/\{/, "{", text)
  return opened - gsub(/\}/, "}", text)
}

index($0, "pin(\"" pin "\")") {
  in_pin = 1
  pin_depth = 0
}

in_pin && !in_group && /^[ \t]*timing\(\)[ \t]*\{/ {
  in_group = 1
  depth = 0
  group = ""
}

in_group {
  group = group $0 "\n"
  depth += balance($0)
  if (depth == 0) {
    in_group = 0
    if (group !~ ("timing_type : " type ";")) {
      printf "%s", group
    }
  }
  next
}

in_pin {
  pin_depth += balance($0)
  if (pin_depth == 0) {
    in_pin = 0
  }
}

{ print }
