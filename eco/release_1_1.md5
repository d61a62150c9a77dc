c0535c0f9654c2186be5d47671098d51  build/cmc_band/orfs/results/ihp-sg13g2/cmc_band/eco/6_final.odb
25e30427e0bafb8393ef4c9de7422f2d  build/cmc_chip/orfs/results/ihp-sg13g2/cmc_chip/eco/6_final.odb
8ad84d7440771a0bacc52722ce46d275  build/cmc_chip/eco/gds/cmc_chip.gds
