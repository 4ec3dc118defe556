# Flops 100 and 101 of the slice's chain 2 trade places, element numbers stay
$1 == "aec_slice" && $2 == 2 && $3 == 100 {
  held = $0
  next
}
$1 == "aec_slice" && $2 == 2 && $3 == 101 {
  $3 = 100
  print
  $0 = held
  $3 = 101
  print
  next
}
{ print }
