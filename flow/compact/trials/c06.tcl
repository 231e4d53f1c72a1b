# as c04, with a 2.16 um routing gap through each histogram block
set west_columns {
  0.0  {bank bank bank bank}
  12.0 {store store}
  24.0 {store}
}
set histogram_gap 2.16
