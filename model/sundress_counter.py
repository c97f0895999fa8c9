# =============================================================================
# sundress_counter.py
# Ring counters of the counter revision (release 1.4)
# =============================================================================

import sundress_metal as metal

REVISION = "counter"
IDENT    = 0x7D04

ADDRESS_CORRECTED_BITS_HI = 0x12

CORRECTED_TOP = 0xFFFF_FFFF
HALF_MASK     = 0xFFFF


# -----------------------------------------------------------------------------
# Core and ring side
# -----------------------------------------------------------------------------

class CounterRevision:
    """Counters of release 1.4 in the core domain and their copy on the ring.

    The core is stepped once per clk cycle. refresh() stands for one pass of
    the core-to-ring handshake, and request() answers from the copy as it
    stands, as the ring does on its answering edge.
    """

    def __init__(self):
        # PAIR_COUNT, DROP_COUNT and FAILED_FRAMES are release 1.1's
        self.core = metal.RingCounters("metal")
        self.corrected_bits = 0
        self.copy = self.zero_copy()
        self.high_latch = 0

    @staticmethod
    def zero_copy():
        return {"pair_count": 0, "drop_count": 0, "corrected_bits": 0, "failed_frames": 0}

    # Core domain
    def core_reset(self):
        self.core.core_reset()
        self.corrected_bits = 0

    def step(self, clear=False, pair_done=False, pair_dropped=False, flips=0, frame_failed=False):
        self.core.step(clear=clear, pair_done=pair_done, pair_dropped=pair_dropped, flips=flips,
                       frame_failed=frame_failed)

        # A correction in the cycle of a clear is loaded as the new count,
        # also when the count stood at the top.
        if clear:
            self.corrected_bits = flips
        else:
            self.corrected_bits = min(self.corrected_bits + flips, CORRECTED_TOP)

    def count_pair(self, flips=(0, 0), failed=(False, False)):
        """Counts of one decoded pair, with no clear during its pass 12."""
        for frame in range(2):
            if not 0 <= flips[frame] <= metal.FRAME_POSITIONS:
                raise ValueError(f"{flips[frame]} corrected bits in one frame")
            left = flips[frame]
            while left > metal.FLIPS_PER_CYCLE:
                self.step(flips=metal.FLIPS_PER_CYCLE)
                left -= metal.FLIPS_PER_CYCLE
            self.step(flips=left, frame_failed=failed[frame])
        self.step(pair_done=True)

    # Crossing
    def refresh(self):
        self.copy = {
            "pair_count":     self.core.pair_count,
            "drop_count":     self.core.drop_count,
            "corrected_bits": self.corrected_bits,
            "failed_frames":  self.core.failed_frames,
        }

    # Ring domain
    def ring_reset(self):
        self.copy = self.zero_copy()
        self.high_latch = 0

    def request(self, address, write=False):
        """Value that a request answers, from the copy as it stands.

        Every request to CORRECTED_BITS, read or write, latches the high half
        of the same copy. Writes to the counters and to CORRECTED_BITS_HI are
        ignored and answered like reads.
        """
        if address in (metal.ADDRESS_CONTROL, metal.ADDRESS_SCRATCH):
            raise ValueError(f"register 0x{address:02X} is not modelled here")
        if address == metal.ADDRESS_CORRECTED_BITS:
            self.high_latch = self.copy["corrected_bits"] >> 16
        values = {
            metal.ADDRESS_IDENT:          IDENT,
            metal.ADDRESS_PAIR_COUNT:     self.copy["pair_count"],
            metal.ADDRESS_DROP_COUNT:     self.copy["drop_count"],
            metal.ADDRESS_CORRECTED_BITS: self.copy["corrected_bits"] & HALF_MASK,
            metal.ADDRESS_FAILED_FRAMES:  self.copy["failed_frames"],
            ADDRESS_CORRECTED_BITS_HI:    self.high_latch,
        }
        return values.get(address, 0)

    def read(self, address):
        """Register value after a refresh, without the copy's lag."""
        self.refresh()
        return self.request(address)

    def read_count(self):
        """The 32-bit count as software reads it: 0x10, then 0x12."""
        low = self.read(metal.ADDRESS_CORRECTED_BITS)
        return (self.request(ADDRESS_CORRECTED_BITS_HI) << 16) | low
