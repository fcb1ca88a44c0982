9f02abf63ae7545007c6d8e6b3a1f3b1eb8817044da93dd218ce890e35c04419  dibba_rsc final.def
386ab4519e080f513549cb7b65d5ad60cdeb7d663f31f3471b4583f34572ca86  dibba_rsc_eco 1_kit_eco.def
