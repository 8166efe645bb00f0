# Floating-point subspace tracker
import numpy as np

ANTENNAS = 32
BEAMS = 8
LARGE = 64.0


class FloatTracker:

    def __init__(self, beta, unit=1.0 - 2.0 ** -15):
        self.beta = beta
        self.basis = np.zeros((ANTENNAS, BEAMS), dtype=complex)
        for b in range(BEAMS):
            self.basis[4 * b, b] = unit
        self.correlation = np.eye(BEAMS, dtype=complex)
        self.p_large = False
        self.skipped = 0

    def update(self, x):
        beta = 1.0 if self.p_large else self.beta

        # project and weight
        y = self.basis.conj().T @ x
        h = self.correlation @ y
        q = np.real(np.vdot(y, h))
        if q < 0:
            self.correlation = np.eye(BEAMS, dtype=complex)
            self.p_large = False
            self.skipped += 1
            return
        d = beta + q

        # update P and W
        e = x - self.basis @ y
        g = h / d
        correlation = (self.correlation - np.outer(g, h.conj())) / beta
        upper = np.triu(correlation)
        self.correlation = upper + np.triu(upper, 1).conj().T
        self.basis = self.basis + np.outer(e, g.conj())

        # flag a large P
        self.p_large = bool(np.any(np.real(np.diag(self.correlation)) >= LARGE))
