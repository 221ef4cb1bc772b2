# Scan chains by functional domain, in proportion to the flops of each domain
set scan_chain_domains {
  mclk {0 21}
  uclk {22 30}
  hclk {31 31}
}
