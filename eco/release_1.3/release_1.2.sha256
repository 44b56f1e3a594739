89b6bcc4f28e94431539a642f3ccfbaa287e2e91ca858883b1c5eb3660a0d356  dpd_actuator.v
9b08999c7c922bd7647c1de6ee84d1ac66fc066f1163f0c00efd3af1cf855f0b  dpd_actuator.gds
8c15b2168cf3e519191f1ad7c22213915c5f4db65f40f44197778916bb617233  dpd_actuator.def
