# Number of shapes of the pins named in pins (separated by spaces) in a LEF abstract, on the
# layer named in layer, or on every layer when it is not given
BEGIN {
  count = split(pins, names, " ")
  for (i = 1; i <= count; i++) {
    wanted[names[i]] = 1
  }
}
$1 == "PIN" { pin = $2 }
$1 == "END" && $2 == pin || $1 == "OBS" { pin = "" }
$1 == "LAYER" { current = $2 }
$1 == "RECT" && pin in wanted && (layer == "" || current == layer) { shapes++ }
END { print shapes + 0 }
