# the segments of the bus plan: bus, segment, and its two ends, a unit's cells or
# partition pins with the partitions in braces. The sample bus's smp_first wire
# (flag 2 of its stations) also has segments of its own, under first

proc cells {pattern} { get_cells -quiet $pattern }
proc pins {patterns} { get_pins -quiet $patterns }

set segments {
  sym   "steer to p0 p3"           {cell u_steer.*}        {pin u_subband{0,3}/sym_*}
  sym   "steer to station a"       {cell u_steer.*}        {cell u_sta_a_sym.*}
  sym   "station a to p1 p4"       {cell u_sta_a_sym.*}    {pin u_subband{1,4}/sym_*}
  sym   "station a to station b"   {cell u_sta_a_sym.*}    {cell u_sta_b_sym.*}
  sym   "station b to p2 p5"       {cell u_sta_b_sym.*}    {pin u_subband{2,5}/sym_*}
  ready "p0 p3 to steer"           {pin u_subband{0,3}/sym_ready} {cell u_steer.*}
  ready "p1 p4 to station a"       {pin u_subband{1,4}/sym_ready} {cell u_sta_a_sym.*}
  ready "p2 p5 to station b"       {pin u_subband{2,5}/sym_ready} {cell u_sta_b_sym.*}
  cw    "hub to p2 p5"             {cell u_cw_arbiter.*}   {pin u_subband{2,5}/cw_*}
  cw    "hub to station b"         {cell u_cw_arbiter.*}   {cell u_sta_b_cw.*}
  cw    "station b to p1 p4"       {cell u_sta_b_cw.*}     {pin u_subband{1,4}/cw_*}
  cw    "station b to station a"   {cell u_sta_b_cw.*}     {cell u_sta_a_cw.*}
  cw    "station a to p0 p3"       {cell u_sta_a_cw.*}     {pin u_subband{0,3}/cw_*}
  tim   "hub to station b"         {cell u_timing_gen.*}   {cell u_sta_b_tim03.*}
  tim   "station b to station a"   {cell u_sta_b_tim03.*}  {cell u_sta_a_tim03.*}
  tim   "station a to p0 p3"       {cell u_sta_a_tim03.*}  {pin u_subband{0,3}/tim_*}
  tim   "station b to p1 p4"       {cell u_sta_b_tim14.*}  {pin u_subband{1,4}/tim_*}
  tim   "hub to p2 p5"             {cell u_hub_tim25.*}    {pin u_subband{2,5}/tim_*}
  smp   "p0 p3 to station a"       {pin u_subband{0,3}/smp_*} {cell u_sta_a_smp*}
  smp   "station a to station b"   {cell u_sta_a_smp*}     {cell u_sta_b_smp{0,3}*}
  smp   "station b to hub, p0 p3"  {cell u_sta_b_smp{0,3}*} {cell u_sum6.*}
  smp   "p1 p4 to station b"       {pin u_subband{1,4}/smp_*} {cell u_sta_b_smp{1,4}*}
  smp   "station b to hub, p1 p4"  {cell u_sta_b_smp{1,4}*} {cell u_hub_smp{1,4}*}
  smp   "p2 p5 to hub"             {pin u_subband{2,5}/smp_*} {cell u_hub_smp{2,5}_0*}
  first "p0 p3 to station a"       {pin u_subband{0,3}/smp_first} {cell u_sta_a_smp*}
  first "station a to station b"   {cell u_sta_a_smp*.g_plain.flag_q\[2\]*} {cell u_sta_b_smp{0,3}*}
  first "station b to hub, p0 p3"  {cell u_sta_b_smp{0,3}*.g_plain.flag_q\[2\]*} {cell u_sum6.*}
  first "p1 p4 to station b"       {pin u_subband{1,4}/smp_first} {cell u_sta_b_smp{1,4}*}
  first "station b to hub, p1 p4"  {cell u_sta_b_smp{1,4}*.g_plain.flag_q\[2\]*} {cell u_hub_smp{1,4}*}
  first "p2 p5 to hub"             {pin u_subband{2,5}/smp_first} {cell u_hub_smp{2,5}_0*}
  sts   "p0 p3 to station a"       {pin u_subband{0,3}/sts_*} {cell u_sta_a_sts*}
  sts   "station a to station b"   {cell u_sta_a_sts*}     {cell u_sta_b_sts{0,3}*}
  sts   "station b to hub"         {cell u_sta_b_sts*}     {cell u_hub_sts*}
  sts   "p1 p4 to station b"       {pin u_subband{1,4}/sts_*} {cell u_sta_b_sts{1,4}*}
  sts   "p2 p5 to hub"             {pin u_subband{2,5}/sts_*} {cell u_hub_sts{2,5}*}
  free  "p0 p3 to steer"           {pin u_subband{0,3}/sts_free} {cell u_steer.*}
  free  "p1 p4 to station a"       {pin u_subband{1,4}/sts_free} {cell u_sta_a_free*}
  free  "p2 p5 to station b"       {pin u_subband{2,5}/sts_free} {cell u_sta_b_free*}
  free  "station b to station a"   {cell u_sta_b_free*}    {cell u_sta_a_free*}
  free  "station a to steer"       {cell u_sta_a_free*}    {cell u_steer.*}
  event "steer to station a"       {cell u_steer.*}        {cell u_sta_a_event*}
  event "station a to station b"   {cell u_sta_a_event*}   {cell u_sta_b_event*}
  event "station b to hub"         {cell u_sta_b_event*}   {cell {u_timing_gen.* u_reg_bank.*}}
}

# a point: cells of a unit, or partition pins with {a,b} for the partitions
proc objects {point} {
  lassign $point kind pattern
  set patterns {}
  if {[regexp {^(.*)\{([0-9,]+)\}(.*)$} $pattern -> head list tail]} {
    foreach index [split $list ,] { lappend patterns "$head$index$tail" }
  } else {
    set patterns $pattern
  }
  if {$kind eq "pin"} { return [pins $patterns] }
  return [cells $patterns]
}
