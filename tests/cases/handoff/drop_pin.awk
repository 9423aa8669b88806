# Liberty without one pin group; pin is its name as it stands in parentheses
index($0, pin) && /^[ \t]*pin[ \t]*\(/ {
  skip = 1
  depth = 0
}

skip {
  depth += gsub(/\{/, "{")
  depth -= gsub(/\}/, "}")
  if (depth == 0 && /\}/) {
    skip = 0
  }
  next
}

{ print }
