"""Report configuration as the registers hold it."""

from dataclasses import dataclass, field

N_RB = 100
N_SUBBANDS = 13
SUBBAND_RBS = 8


def default_samples():
    # CSI-IM pattern: symbols 5 and 6, subcarriers 9 and 3
    return [(5, 9), (6, 9), (5, 3), (6, 3)]


@dataclass
class Config:
    cell_id: int = 0
    two_ports: bool = False
    pa: int = 4
    mod: int = 0
    subframe: int = 0
    samples: list = field(default_factory=default_samples)
    cov_shift: int = 8
    diag_load: int = 16
    lane_mask: int = 0b11
    report_id: int = 0
