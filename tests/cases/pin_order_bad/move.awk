# mic_in_data[5] moves 10 um east and keeps its index
BEGIN { FS = OFS = "," }
$1 == "mic_in_data[5]" { $5 = sprintf("%.3f", $5 + 10) }
{ print }
