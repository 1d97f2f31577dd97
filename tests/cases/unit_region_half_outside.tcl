set unit_regions {
    slave {u_axi_slave.*} {{0 0 100 100}}
    walker {u_walker.*} {{200 0 300 100} {300 0 400 50}}
    cache {u_node_cache.*} {{500 500 600 600}}
}
set unit_region_share 0.90
