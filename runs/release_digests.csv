release,commit,level,file,sha256
1.0,adf88d0,acq_channel,build/acq_channel/eco/acq_channel.def,1d5e5ad0ee45e8ac947d88c2a1c4e0aa8afa91ed48759d6385619b6887b7c5a1
1.0,adf88d0,acq_channel,build/acq_channel/eco/acq_channel.gds,09a163cb2e7957dc7f04aef3d7eff34e0d301cd6ad91a33cfdf078220760a523
1.0,adf88d0,acq_top,build/acq_top/eco/acq_top.def,0a95788081b0be6b7f6c0471a5cfb19657af442d5b4c64e81118bc051fbee965
1.0,adf88d0,acq_top,build/acq_top/eco/acq_top.gds,becb4a735fc6217828fafb0b57dce002a03e8108fe3fce4305e26f46f1027ebe
1.1,086ac73,acq_channel,build/acq_channel/eco/acq_channel.def,1d5e5ad0ee45e8ac947d88c2a1c4e0aa8afa91ed48759d6385619b6887b7c5a1
1.1,086ac73,acq_channel,build/acq_channel/eco/acq_channel.gds,09a163cb2e7957dc7f04aef3d7eff34e0d301cd6ad91a33cfdf078220760a523
1.1,086ac73,acq_top,build/irq/root/build/acq_top/eco/acq_top.def,e62f480febf48020eae3efaddaf3c7d5bbbb7df68e1a620788b7507fe6af5819
1.1,086ac73,acq_top,build/irq/root/build/acq_top/eco/acq_top.gds,942eebc8df26f44a8e73989d4ac1de30013ec18098d6c345532f06360860e39b
