c0752de3cb58649eddbb9f0ac562b51041906137e07dc63f9b5010bae529acec  dibba_rsc_fast final.def
