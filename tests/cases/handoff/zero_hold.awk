# Liberty with the hold checks of one pin set to zero; pin as in drop_pin.awk
/^[ \t]*pin[ \t]*\(/ {
  inside = index($0, pin) > 0
}

inside && /timing_type/ {
  hold = /hold_/
}

inside && hold && /values|^[ \t]*"/ {
  gsub(/-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?/, "0")
}

{ print }
