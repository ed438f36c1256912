# Pad ring order

# Each row lists its pads from the corner at the die origin's side: west
# and east rows from south to north, north and south rows from west to
# east. A signal pad is named by its port, a supply pad by its net
# (VDD, VSS, IOVDD, IOVSS), and "-" marks a stretch that takes the row's
# spare length in equal shares.

# ADC bus on both sides of its clock, so that the capture skew is even
set pad_rows(west) {
  adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5]
  IOVDD IOVSS
  adc_data[6] adc_data[7] adc_data[8] adc_data[9] adc_data[10] adc_data[11]
  adc_clk
  adc_data[12] adc_data[13] adc_data[14] adc_data[15] adc_data[16] adc_data[17]
  IOVSS IOVDD
  adc_data[18] adc_data[19] adc_data[20] adc_data[21] adc_data[22] adc_data[23]
  sweep_sync
}

# Result port in the middle, beside its I/O supply
set pad_rows(east) {
  - VDD VSS -
  IOVDD IOVSS
  res_data[0] res_data[1] res_data[2] res_data[3]
  res_clk res_frame
  res_data[4] res_data[5] res_data[6] res_data[7]
  VSS VDD - VDD VSS -
}

# Core clock in the middle, above the gap between the macro columns
set pad_rows(north) {
  - VDD VSS -
  spi_sck spi_cs_n spi_mosi spi_miso
  clk
  rst_n irq
  - IOVDD IOVSS - VSS VDD -
}

# Scan ports
set pad_rows(south) {
  - test_mode scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] -
  VDD VSS
  - scan_out[0] scan_out[1] scan_out[2] scan_out[3] -
}

# Pad and ring sizes, in um
set pad_width 80
set pad_depth 180
set bond_pad 70
set seal_ring 70

# Supply pads break the kit's contact rule (Cnt.b) where an IOVdd pad
# abuts an IOVss pad, so a 1 um I/O filler separates every supply pad
# from its neighbours.
set supply_gap 1

# Fixed length of a row: its pads and the fillers beside supply pads
proc row_length {side} {
  global pad_rows pad_width supply_gap
  set length 0
  set previous "-"
  foreach entry $pad_rows($side) {
    if {$entry ne "-"} {
      incr length $pad_width
      if {$previous ne "-" && ([is_supply $entry] || [is_supply $previous])} {
        incr length $supply_gap
      }
    }
    set previous $entry
  }
  return $length
}

proc is_supply {entry} {
  return [expr {$entry in {VDD VSS IOVDD IOVSS}}]
}
