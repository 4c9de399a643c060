release,commit,level,file,sha256
1.0,adf88d0,acq_channel,build/acq_channel/eco/acq_channel.def,1d5e5ad0ee45e8ac947d88c2a1c4e0aa8afa91ed48759d6385619b6887b7c5a1
1.0,adf88d0,acq_channel,build/acq_channel/eco/acq_channel.gds,09a163cb2e7957dc7f04aef3d7eff34e0d301cd6ad91a33cfdf078220760a523
1.0,adf88d0,acq_top,build/acq_top/eco/acq_top.def,0a95788081b0be6b7f6c0471a5cfb19657af442d5b4c64e81118bc051fbee965
1.0,adf88d0,acq_top,build/acq_top/eco/acq_top.gds,becb4a735fc6217828fafb0b57dce002a03e8108fe3fce4305e26f46f1027ebe
1.1,086ac73,acq_channel,build/acq_channel/eco/acq_channel.def,1d5e5ad0ee45e8ac947d88c2a1c4e0aa8afa91ed48759d6385619b6887b7c5a1
1.1,086ac73,acq_channel,build/acq_channel/eco/acq_channel.gds,09a163cb2e7957dc7f04aef3d7eff34e0d301cd6ad91a33cfdf078220760a523
1.1,086ac73,acq_top,build/irq/root/build/acq_top/eco/acq_top.def,e62f480febf48020eae3efaddaf3c7d5bbbb7df68e1a620788b7507fe6af5819
1.1,086ac73,acq_top,build/irq/root/build/acq_top/eco/acq_top.gds,942eebc8df26f44a8e73989d4ac1de30013ec18098d6c345532f06360860e39b
1.2,62899a9,acq_channel,build/acq_channel/eco/acq_channel.def,4917fb066f31016bbd752978616e914342a02f6c3271aeb9da16036a639afcac
1.2,62899a9,acq_channel,build/acq_channel/eco/acq_channel.gds,2fb939ab64c1c883e9db5c28b808d79e38bc91d2a51e4464eee0d38b85418bad
1.2,62899a9,acq_top,build/acq_top/eco/acq_top.def,7a6779337ff3b7238c299c803161f9327015eb874493dfa89dcb2afe693e0835
1.2,62899a9,acq_top,build/acq_top/eco/acq_top.gds,6542ea3037247c6d16cafbc688c3252679603949457409fa3ef592e4db640f58
1.3,1bf7cfb,acq_channel,build/acq_channel/eco/acq_channel.def,4a56be1331212dca799c4e3dd43b66c8ac39c95b8a02c3145d0fe14fc2a9625d
1.3,1bf7cfb,acq_channel,build/acq_channel/eco/acq_channel.gds,924dd586b3ab66785f854e8768e568283626edc14f709c03ab08c5e685addba5
1.3,1bf7cfb,acq_top,build/acq_top/eco/acq_top.def,ef5bd2f8191304d5e571f34fed4fddadb834f54a5c05207e72c27792475fe60e
1.3,1bf7cfb,acq_top,build/acq_top/eco/acq_top.gds,784751500f72e150a6485c061bc64197955edae65bb4258f13c8283e5e615b49
1.4,f3e2645,acq_channel,build/acq_channel/eco/acq_channel.def,2fd43014221d9c1daa21b8c3fba697cca840869590eda626c5c3fa5f3065d8a7
1.4,f3e2645,acq_channel,build/acq_channel/eco/acq_channel.gds,583164aa1ef42f994446def2671e5cac6a98bb528fd96fd15f5670e41fe151ab
1.4,f3e2645,acq_top,build/acq_top/eco/acq_top.def,91405d57ad9004ea9edf5d7ca15f43a3e3154f5004bc0605aa966e2e66e2bfd4
1.4,f3e2645,acq_top,build/acq_top/eco/acq_top.gds,9ea5cc6d90b64d70590fa7ffd4cbbd372e90305792942a6a005a56bd4f25ec3c
