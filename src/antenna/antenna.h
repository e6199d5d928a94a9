#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include "core/model.h"
#include "core/policy.h"
#include "core/timing.h"
#include "deck.h"

namespace lihir {

// ANALYSIS

// One pin of a net as the antenna model sees it
struct AntennaTerminal {
  int component = -1;
  std::string pin;
  double gateArea = 0;  // um2
  double diffArea = 0;  // um2
  bool isGate = false;  // an INPUT pin with gate area
  std::vector<FillShape> shapes;  // routing-layer shapes in design coordinates
};

// The drawn metal and cuts of one net with its pins, the input of every what-if evaluation
struct NetGeometry {
  int net = -1;
  std::vector<FillShape> shapes;
  std::vector<AntennaTerminal> terminals;
};

struct AntennaLayerCheck {
  int layer = -1;
  double area = 0;      // um2 of the metal or cut reaching the gate on this layer
  double gateArea = 0;  // um2 of the gates reached
  double diffArea = 0;  // um2 of diffusion reached
  double partial = 0;
  double cumulative = 0;
  double partialLimit = 0;     // 0 when the layer has no such rule
  double cumulativeLimit = 0;
  bool partialViolated = false;
  bool cumulativeViolated = false;
  std::string rule;  // empty for the LEF model, the deck's rule for the kit's deck

  bool violated() const { return partialViolated || cumulativeViolated; }
  double ratio() const;  // the violated ratio, or the larger share of its limit
  double limit() const;
};

struct AntennaPinCheck {
  int terminal = -1;  // index into NetGeometry::terminals
  int component = -1;
  std::string pin;
  std::vector<AntennaLayerCheck> layers;  // bottom up

  bool violated() const;
  const AntennaLayerCheck* worst() const;  // the violated layer with the largest excess, null when clean
};

struct AntennaNetCheck {
  int net = -1;
  std::vector<AntennaPinCheck> pins;  // sorted by instance and pin name

  bool violated() const;
};

NetGeometry netGeometry(const Technology& tech, const Design& design, int net);

// Rebuilds the net layer by layer as the process builds it and gives each gate's partial and cumulative ratios
std::vector<AntennaPinCheck> evaluateAntenna(const Technology& tech, const Design& design, const NetGeometry& geometry);

// The LEF model, and with a gate table also the kit's deck at the gates behind the table's pins. Deck markers
// that our wiring cannot change (Ant.a, Ant.c, gates that the pin does not reach) are left to listOwnMarkers.
std::vector<AntennaPinCheck> evaluatePins(const Technology& tech, const Design& design, const GateTable* gates,
                                          const NetGeometry& geometry);

// Every routed signal net, in name order
std::vector<AntennaNetCheck> checkAntennas(const Technology& tech, const Design& design,
                                           const GateTable* gates = nullptr);

double pwlValue(const std::vector<PwlPoint>& table, double diffArea);

std::string pinName(const Design& design, int component, const std::string& pin);

// Writes the violating pins as the antenna report of the formats document
void writeAntennaReport(const Technology& tech, const Design& design, const std::vector<AntennaNetCheck>& checks,
                        const std::string& path);

// REPAIR PLANNING

struct AntennaSettings {
  int round = 1;
  Policy policy;
  std::string diodePin = "A";
  double diodeReachMicrons = 10;  // half side of the diode search box around the gate
  double diodePinCapFf = 0;       // from the slow Liberty
  double jumpGcells = 3;          // hop length in global-route cells
  Coord gcellSize = 0;            // 0 takes the DEF's GCELLGRID or 15 pitches
  const GateTable* gates = nullptr;  // the kit's deck at macro gates, when given
  std::map<std::string, double> shares;  // net to its share of setup path slack above the reserve, ps
  std::map<std::string, double> spent;   // net to the ps that earlier rounds drew on that share
};

// One repair attempt of a gate pin in one round
struct AntennaAttempt {
  int round = 0;
  std::string net;
  std::string pin;    // instance/pin
  std::string layer;  // the violated layer when planned
  std::string kind;   // jump, diode, jump_diode, two_diodes
  std::string outcome;  // planned, fixed, route_failed, still_violating, no_room, no_site, timing, ineffective,
                        // timing_lost
  std::string detail;
};

std::vector<AntennaAttempt> readAntennaAttempts(const std::string& path);
void writeAntennaAttempts(const std::vector<AntennaAttempt>& attempts, const std::string& path);

struct PlannedDiode {
  std::string net, gateInstance, gatePin;
  NewComponent component;
  std::vector<std::string> replacedFillers;
  std::vector<NewComponent> gapFillers;  // fillers that close the row after the diode
};

struct PlannedJump {
  std::string net, gateInstance, gatePin;
  std::string fromLayer, toLayer;
  std::vector<FillShape> hop;  // the boxes of the hop on the upper layer
};

struct UnfixedAntenna {
  std::string net, pin, layer, reason, evidence;
};

struct AntennaPlan {
  std::vector<PlannedDiode> diodes;
  std::vector<PlannedJump> jumps;
  std::map<std::string, std::vector<FillShape>> guides;  // net name to guide boxes
  std::vector<AntennaAttempt> attempts;  // the history with this round's outcomes and new attempts
  std::vector<UnfixedAntenna> unfixed;
  Patch patch;
  std::map<std::string, double> charges;  // net to the ps of setup delay that the repairs add to it
};

// Deck markers at gates inside masters that no wiring of ours changes, one unfixed record for each pin and rule
void listOwnMarkers(const Technology& tech, const Design& design, const GateTable& gates,
                    std::vector<UnfixedAntenna>& unfixed);

AntennaPlan planAntennaRepairs(const Technology& tech, const Design& design, const std::vector<AntennaNetCheck>& checks,
                               const TimingExport& timing, const AntennaSettings& settings,
                               const std::vector<AntennaAttempt>& history);

// Global-route guides in the router's format: the net name, then boxes with their layer between parentheses
void writeGuides(const Technology& tech, const std::map<std::string, std::vector<FillShape>>& guides,
                 const std::string& path);

// The diode and jump records of the change list, and the unfixed records of the antenna violations left
void writeAntennaChanges(const Technology& tech, const Design& design, const AntennaPlan& plan,
                         const std::string& path);
void writeAntennaUnfixed(const AntennaPlan& plan, const std::string& path);

int runAntennaCommand(int argc, char** argv);

}  // namespace lihir
