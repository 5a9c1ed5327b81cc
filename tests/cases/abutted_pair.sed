# Put buffer macro 1 back against macro 2, where it stood in release 1.0
s/^\( *- u_bank\.macro\\\[1\\\]\.u_sram\.u_ram fakeram7_256x256 + FIXED ( \)[0-9]* /\188660 /
