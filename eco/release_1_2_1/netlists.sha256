a0a182b1c9ff060b0b6f6f985d060b42a5a5c2ca78f9d0bc19e0824e6d399a3d  release_1_2_base
1735206abc79fcdce4346507a4c7e1ff0048963e7cb6c0c16a5ceb303678ec63  release_1_2_1_rtl
